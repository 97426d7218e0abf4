.. ===========================================================================
.. spares.rst : closure of the spare-cell base of release 3.1
.. ===========================================================================

=================================
Spare cells and the 3.1 layouts
=================================

1. Runs
=======

Release 3.1 places spare groups into both builds (specification, section
12) and closes the new layouts to the margins of release 3.0. The netlists,
outlines, pins, bumps and grids are those of release 3.0. The runs are rows
of ``runs/runs.csv`` and are listed below.

==================== ======== ======================================================
Run                  Commit   What it decided
==================== ======== ======================================================
spares-3.1           94e097f  first layouts with spares, 16 lanes at +14.0 ps
tree-margin-3.1      94e097f  tree repair to 15 ps, an experiment, not committed
repair-hook-3.1      3cc2958  placement repair past an unreachable clock-gate enable
slack-3.1            3cc2958  sign-off slack and electrical of both layouts
power-3.1            3cc2958  power of both finished databases, spares by group
checks-3.1           015bdf7  spare check, floorplan check and their damaged inputs
signoff-8lane-3.1    015bdf7  a whole sign-off run of the derivative
==================== ======== ======================================================

2. First layouts with spares
============================

The spare stage (``flow/spares.tcl``) placed 75 groups in the 16-lane block
and 53 in the derivative (specification, section 12.2). On the first
layouts (spares-3.1) the derivative routed at +26.6 ps setup and +7.3 ps
hold in the flow, on the open extractor's SPEF, against +18.9 and +7.6 ps
for release 3.0's layout. The 16-lane block, now repaired and timed on
that SPEF as well, routed at +14.0 ps setup and +6.4 ps hold, under the
+15 ps margin. Release 3.0's layout, extracted and timed the same way,
reads +17.7 ps.

The limiting paths were the execute queue-index inputs into the
port-distance registers, for example:

.. code-block:: text

   exec2_qidx[0] -> u_exec_in.port_distance[22]$_DFFE_PP_/D   (func, SS, 800 ps)
     input external delay 440.0, from a register clock at 254.4
     input10071 BUFx3, NOR2x1, MAJx2, OAI21x1, AO21x1, MAJx2, MAJx2,
     XOR2x1, AND2x2, AO331x1                          250.3 ps of logic
     capture clock at 209.9 (behind clockgate$_394)
                                                14.0   slack (MET)

In release 3.0 the same cone had been rebuilt during placement repair
(``remap`` cells AO21x2 and OA21x2 in place of two MAJx2) and took 238.8
ps on the layout tool's extraction. The stage logs show why it was not rebuilt now. After its first round,
placement repair of the 16-lane build stopped at the clock-gate enable
``clockgate$_357/ENA`` at -63.3 ps. Its second round took back every move
there and ended where it began, so the other failing paths were never
worked on, and the stage ended at -55.3 ps, against +3.1 ps in release
3.0. Repair behind the clock tree brought the block back to +6.2 ps, but
at placement's prices, and the port-distance cone kept its MAJ chain.

Raising the setup margin of the tree repair to 15 ps (tree-margin-3.1, not
committed) gave +15.4 ps routed, 29 um2 more cell area, and left the cause
in place. The committed fix is a tool option in the placement repair's
hook that has setup repair go on with the other ends where one cannot be
met (repair-hook-3.1, ``tools/README.rst`` section 4). The derivative's
placement repair had not stalled, and its layout is unchanged by it.

================================ ============ ============ ===============
16 lanes, flow on open SPEF      release 3.0  spares-3.1   repair-hook-3.1
================================ ============ ============ ===============
Placement repair, worst setup    +3.1 ps      -55.3 ps     +3.8 ps
Tree repair, worst setup         +3.8 ps      +6.2 ps      +7.4 ps
Routed setup, func SS            +17.7 ps     +14.0 ps     +17.3 ps
Routed hold, FF                  +5.5 ps      +6.4 ps      +7.0 ps
================================ ============ ============ ===============

Release 3.0's routed figures were read from its database with the open
extractor's SPEF for this comparison. Its flow had timed it on the layout
tool's extraction (+17.1 ps setup, +9.3 ps hold).

3. Sign-off timing
==================

Sign-off's slack and electrical checks on both layouts (slack-3.1) passed.
The figures are listed below with release 3.0's.

================================ ============ ============ ============
Figure                           Margin       release 3.0  slack-3.1
================================ ============ ============ ============
16 lanes, setup func SS 1.25 GHz +15 ps       +18.1 ps     +16.4 ps
16 lanes, hold                   +5 ps        +5.4 ps      +7.0 ps
Derivative, setup func SS        +15 ps       +16.3 ps     +27.7 ps
Derivative, hold                 +5 ps        +9.8 ps      +7.3 ps
================================ ============ ============ ============

The 16-lane block now repairs hold on sign-off's extraction in the ECO
stage, as the derivative has done since release 3.0. Its hold margin rose
from +5.4 to +7.0 ps. The ten worst hold ends at FF in the flow's timing of
the finished database on that SPEF are listed below.

.. code-block:: text

   u_ftq.u_b1_u_startpc.u_macro/wdata_in[20]           7.0
   u_ftq.g_bank[1].snap[46]$_DFF_P_/SI                 8.3
   u_fetch_in.d1_instr[143]$_DFFE_PP_/D                8.8
   u_ftq.u_b0_x_snap.u_macro/waddr_in[1]               9.2
   u_fetch_in.d1_instr[406]$_DFFE_PP_/SI               9.4
   u_fetch_in.d1_instr[91]$_DFFE_PP_/SI                9.5
   u_fetch_in.d1_instr[214]$_DFFE_PP_/D                9.6
   u_ftq.u_b0_x_snap.u_macro/wdata_in[59]              9.6
   u_ftq.g_bank[1].snap[44]$_DFF_P_/SI                 9.7
   u_ftq.g_bank[1].snap[48]$_DFF_P_/SI                 9.8

The derivative's setup margin grew by 11.4 ps with the new placement. Its
hold margin fell from +9.8 to +7.3 ps, above the +5 ps margin.

4. Power and cells
==================

The workload on the finished databases with their SPEF (power-3.1) gave
73.41 mW at 1.25 GHz for the 16-lane block (release 3.0: 73.17 mW, goal
73.9 mW) and 52.37 mW for the derivative (52.05 mW). Summed by instance,
the spares draw 0.028 and 0.017 mW, almost all in the clock pins of the
spare clock gates.

The routed cells by origin (``scripts/cell_origins.py``, taps, fillers and
decaps left out) are listed below with those of release 3.0's databases.

==================================== =========== =========== =========== ===========
Class                                16 lanes    16 lanes    derivative  derivative
                                     release 3.0 3.1         release 3.0 3.1
==================================== =========== =========== =========== ===========
Hold repair                          4,554       4,312       3,692       3,281
Timing repair                        8,222       8,958       4,920       5,031
Port buffers                         3,341       3,341       1,975       1,975
Clock tree                           1,584       1,592       1,190       1,248
Spare groups                         0           1,170       0           815
Routed cells                         77,763      79,186      50,691      51,184
==================================== =========== =========== =========== ===========

5. Checks
=========

The spare check (``make check-spares``) holds each routed database to the
specification's section 12 and passed on both builds (checks-3.1). Its
damaged inputs (``make check-spares-damaged``) each fail on their own item:
a spare input moved onto a logic net, a group removed (which also breaks
the spread, 26.3 um), a tie-high removed, a spare gate without dont_touch,
and a spare flop put into a scan link. The floorplan check leaves the 130
spare flops and 65 spare test enables of the 16-lane block (84 and 42 in
the derivative) out of its scan items and reads 62.76% and 62.61% at the
floorplan with the spares' area added.

6. Sign-off of the derivative
=============================

A whole sign-off run of the derivative's spare-cell layout
(signoff-8lane-3.1, without recording) gave SIGNOFF PASS with 29 checks,
the record check among them, since every recorded figure of release 3.0
lies within its tolerance. The equivalence and RTL checks prove the routed
netlist with its 84 spare flops equal to the synthesized netlist and the
RTL, and the structure check passes with the open spare outputs. The main
figures are listed below.

================================ ============ ============ =================
Figure                           Margin       release 3.0  signoff-8lane-3.1
================================ ============ ============ =================
Setup, func at SS                +15 ps       +16.3 ps     +27.7 ps
Hold at FF, both modes           +5 ps        +9.8 ps      +7.3 ps
Hold at SS, both modes           +5 ps        +18.9 ps     +18.6 ps
Port registers at SS             30 ps        16.5 ps      17.0 ps
Drop at peak, VDD and VSS        2.2% aimed   2.00%, 1.82% 1.98%, 1.82%
Drop at 1.25 x peak              3%           2.50%        2.48%
Power                            none         52.05 mW     52.14 mW
================================ ============ ============ =================

7. Scan order by clock leaf
===========================

A chain order by clock leaf was tried on the spare-cell base at both sizes
and left off, because it raised the power of both builds (0.118 and 0.049
mW) and cost setup (0.50 ps at 16 lanes, 11.7 ps in the derivative), though
it took 679 and 553 of the scan hold cells. Its record is
``runs/scan_order.rst``.
