.. ===========================================================================
.. scan_order.rst : scan chains ordered by clock leaf, tried at both sizes
.. ===========================================================================

===================================
Scan chain order by clock leaf
===================================

1. Runs
=======

Scan stitch links each chain by placement before the clock tree exists.
Hold on a scan link is then set by the skew between the two flops' clock
leaves, which the stitch cannot see. This record measures that on main's
routed databases and tries a chain order by clock leaf at both sizes. The
runs are rows of ``runs/runs.csv`` and are listed below.

==================== ======== =====================================================
Run                  Commit   What it decided
==================== ======== =====================================================
scan-links-3.1       a47acba  hold cells on scan links by kind of link, order off
scan-order-leaf-3.1  db2ad64  both builds with ``set scan_order leaf``
scan-order-off-3.1   3a9a14b  both builds as committed, order off
==================== ======== =====================================================

2. Hold cells on scan links
===========================

``make scan-links`` traces every link from the QN pin of one chain element
to the SI pin of the next, through the cells between, and reads the SI hold
slack at FF on the open extractor's SPEF. A link is on one leaf when the
same clock-tree buffer or clock gate output drives both CLK pins. Links
into and out of a lockup latch and the first link from scan_in are counted
apart. The figures of main's databases (scan-links-3.1) are listed below.

============== ======== ========== ========= =========== ========== ==========
Build, links   Links    With hold  Hold      Other       Worst SI   Mean skew
                        cells      cells     buffers     hold slack held link
============== ======== ========== ========= =========== ========== ==========
16, one leaf   5,448    0          0         523         +11.4 ps   
16, two leaves 6,329    818        1,055     466         +8.3 ps    +4.7 ps
16, lockup     16       8          50        0           +50.6 ps   
16, scan_in    16       8          10        16          +15.0 ps   
8, one leaf    4,147    1          1         108         +10.0 ps   
8, two leaves  4,600    667        821       226         +10.4 ps   +3.9 ps
8, lockup      22       11         69        0           +49.4 ps   
8, scan_in     16       5          6         16          +24.5 ps   
============== ======== ========== ========= =========== ========== ==========

A link within one leaf needs no hold cell, so the cells that an order can
remove are those on links across leaves, 1,055 of the 1,115 scan hold
cells at 16 lanes and 821 of 897 in the derivative. Each chain keeps its
members, so its core_clk flops span a fixed set of leaves, and the links
across leaves can fall to 2,227 and 1,669 (axi_clk links included as they
are). At the present rate of hold cells per such link about 370 and 300
would stay, so an order could remove about 690 and 520.

3. Order by clock leaf
======================

Stage ``11b_scan_order`` (``flow/scan_order.tcl``) runs between the clock
tree and its repair. With ``set scan_order leaf`` it relinks the core_clk
part of each chain leaf by leaf, leaves in a short path from the lockup
latch or scan_in buffer to the flop that drives scan_out, and the flops
of each leaf in a short path. Every SI takes the net that fed its old
successor, so buffers on scan wires keep their loads, and only SI pins and
the names of the scan_link nets change. The stage reached the fewest links
across leaves in both builds:

.. code-block:: text

   16 lanes  Scan order: 11602 flops relinked, same-leaf links 5344 before and 9446 after
             Scan order: chains 23065 um long before and 21841 um after, flop to flop
   8 lanes   Scan order: 8575 flops relinked, same-leaf links 4050 before and 6981 after
             Scan order: chains 15421 um long before and 16918 um after, flop to flop

Hold cells on scan links fell from 1,115 to 436 at 16 lanes and from 897
to 344 in the derivative. The routed figures of both orders are listed
below, setup and hold from the flow's timing on the open extractor's SPEF,
cells from ``scripts/cell_origins.py``, area from ``12_tree_repair.log`` and
power from ``make power-report POWER_STAGE=16_finish``.

============================== =========== =========== =========== ===========
Figure                         16 lanes    16 lanes    8 lanes     8 lanes
                               off         leaf        off         leaf
============================== =========== =========== =========== ===========
Setup, func SS                 +17.3 ps    +16.8 ps    +26.6 ps    +14.9 ps
Hold, FF                       +7.0 ps     +7.1 ps     +7.3 ps     +9.6 ps
Hold cells                     4,312       3,726       3,281       3,085
Hold cells on scan links       1,115       436         897         344
Hold cells on D pins           1,829       1,892       994         1,209
Routed cells                   79,186      78,353      51,184      51,058
Design area after tree repair  15,699 um2  15,662 um2  11,808 um2  11,800 um2
SLVT share of routed cells     16.0%       16.2%       8.4%        11.6%
Power at the workload          73.413 mW   73.531 mW   52.365 mW   52.414 mW
============================== =========== =========== =========== ===========

The order is kept only where it removes hold cells without spending a
margin, that is setup no more than 0.5 ps below the order off and at least
+15 ps at 16 lanes, hold at least +6 ps and power not raised. It fails at
both sizes, so both settings files keep ``set scan_order placement``. At
16 lanes setup fell by 0.50 ps (17.257 to 16.756 ps at three digits), just
past the limit, and power rose by 0.118 mW. In the derivative setup fell
by 11.7 ps and power rose by 0.049 mW.

By instance, the hold cells at 16 lanes draw 0.056 mW less with the order,
but the synthesized logic draws 0.174 mW more, and 6,832 synthesized cells
end on another master. The derivative's logic draws 0.048 mW more with
11 uW more leakage, and its SLVT share rose from 8.4% to 11.6%. The
repairs after the tree took other paths once the scan wires had changed.
The derivative's worst setup path now ends on a port-distance register
behind a hold cell that the tree repair added on its D pin:

.. code-block:: text

   commit_qidx[3] -> u_exec_in.port_distance[15]$_DFFE_PP_/D   (func, SS, 847 ps)
     input4430 BUFx6f, three rebuffer inverters, remap10986 AND2x2, OAI22x1,
     MAJx2, OAI21x1, AO22x2, XNOR2x1, XNOR2x1, AOI21x1
     hold14454 HB1xp67                                31.1 ps
                                                14.9   slack (MET)

Hold cells on D pins rose by 215 there and by 63 at 16 lanes, so the
gain on the scan links is partly spent elsewhere.

4. Checks
=========

With the order on, ``make check-routed`` and ``make scan-sim`` passed at
both sizes (16 chains of 737 or 738 flops and of 548 or 549, every bit
unloaded as loaded). Check-routed now traces the routed chains and holds
them to ``scan_chains.txt``. The derivative's leaf-ordered DEF against
the placement listing fails its order item (0 of 16 as listed), and a copy
with one SI pin cut off fails all four routed chain items. The stage stops
on an order other than ``placement`` or ``leaf``, on a listing that puts a
flop on another chain, and when a chain traced after relinking differs
from its plan (tried on a copy of the script with two relinks swapped).
``make scan-links`` stops when a link differs from the listing (a listing
with two flops swapped gave 3 such links).

With the order off (scan-order-off-3.1) the stage writes the tree stage's
layout unchanged, and both builds reproduced main's databases: every stage
DEF from ``11_clock_tree`` to ``16_finish`` equal but for its header, setup
+17.3 and +26.6 ps, hold +7.0 and +7.3 ps, power 73.413 and 52.365 mW.

5. Open items
=============

Only one layout per order was run, and the flow has no seed, so the spread
of the routed figures under small changes of the netlist is unknown. The
derivative's 11.7 ps may be such spread rather than a cost of the order.
The scan shift simulation has no delays, so the hold of the relinked scan
links was checked only in static timing. Sign-off was not run on the
leaf-ordered layouts.
