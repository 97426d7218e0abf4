.. ===========================================================================
.. routing.rst : clock trees, routing and the first sign-off
.. ===========================================================================

=====================================
Clock trees and routing of the block
=====================================

1. Runs
=======

``make route gds bumps`` took the placement of run place-3 (synth-4 netlist)
through the clock trees, post-tree repair, global and detailed routing, fill
and the GDS merge in ``build/layout``. The same stages were then run on the
synth-5 netlist of the RTL fixes, from the floorplan on, in a scratch folder,
while the sign-off ran on the first layout. Timing below is at SS for setup
and at FF for hold, with propagated clocks, 5% derates and the functional
constraints read again behind the tree. Routed figures come from the
extracted wires of the finish stage. Every path into or out of the macros
rests on their typical view and is an estimate.

The stage times on four threads (eight in detailed routing) and the largest
memory of each stage are listed below, for the synth-4 netlist on an
otherwise idle machine.

=================== ========== ==========
Stage               Time s     Memory GB
=================== ========== ==========
11_clock_tree       14         1.0
12_tree_repair      52         1.7
13_global_route     44         1.9
14_detail_route     27         2.1
15_finish           13         1.5
GDS merge           106
=================== ========== ==========

2. Clock trees
==============

The first tree hung every macro's two clock pins on the tree net nearest to
them. That net was a branch feeding clock gates, not a register leaf, and
four macros (200 fF) on one branch slowed everything behind it:

::

   97.7         network latency u_ftq.u_b1_u_startpc.u_macro/rclk
          421.8 network latency u_redirect_out.stage_kind[1]$_DFFE_PP_/CLK
   worst slack max -117.9
   worst slack min -145.0

Each macro now gets a BUFx12f leaf of its own, driven from the net that
feeds the nearest register leaf. The registers then lie within 28 ps of each
other at both corners, and the macros 10 to 40 ps after their mean. The
builder reported 22.4 ps of skew at 229 to 252 ps, with 1,431 buffers on
``core_clk`` and 52 on ``axi_clk``.

3. Timing and routing
=====================

The figures of both netlists at each stage are listed below. Global routing
ended without overflow in both runs, and detailed routing ended with no
violation after five iterations.

========= ======================= ========== ======== ======== ==========
Netlist   Stage                   WNS ps     TNS ps   Hold ps  Overflow
========= ======================= ========== ======== ======== ==========
synth-4   placed, ideal clocks    -41.1      -752
synth-4   behind the tree         -42.2      -991     +10.0
synth-4   global route, repaired  -52.1      -2,347   +7.5     0
synth-4   routed, extracted       -38.9      -534     +9.2     0
synth-4   sign-off, func SS       -29.1      -224     met
synth-5   placed, ideal clocks    +4.2       0
synth-5   behind the tree         +11.7      0        +10.0
synth-5   global route, repaired  +1.9       0        +8.4     0
synth-5   routed, extracted       +14.7      0        +6.5     0
========= ======================= ========== ======== ======== ==========

The synth-4 layout misses on the update port's ready, which arrives at 45%
of the period and passes seventeen gates to the update exit registers:

::

   fail setup/func/SS: -0.029073 ns (at least 0), update0_ready to
   u_ftq.g_update[0].exit_slot[0]$_DFF_P_/D; 12 of 25893 endpoints miss,
   by 0.2237 ns in all

The synth-5 RTL reads the update words ahead, and its layout has no failing
endpoint at either corner. About 4,800 hold buffers go in behind the tree,
most on the scan links (a flop's QN straight into the next SI) and on the
input ports, whose minimum delay is zero from the registers' mean arrival.
The eight lockup latches each need about 90 ps in functional mode, where
the falling axi_clk edge that opens them meets a rising core_clk edge.

4. Sign-off of the synth-4 layout
=================================

The whole sign-off ran on the synth-4 layout in both modes at SS, TT and FF
(``signoff run signoff/pistachio_dru.toml``). It took 76 minutes, with at
most 7.6 GB in one process, and ended in SIGNOFF FAIL. DRC (0 markers beyond
the stock ones), LVS, routing (0 router violations), grid, placement,
electrical, power, IR and the goals passed. The IR drop is 1.98% (13.8 mV)
at the peak workload against the 2.4% limit, which is 2.47% at 1.25 times
peak. Hold is met everywhere, by 7.9 ps at FF. The checks that failed are
listed below with their cause.

=========== ============================================ ==============================
Check       Figure                                       Cause and fix
=========== ============================================ ==============================
structure   8 latches not listed                         the scan lockup latches had
                                                         no entry; now allowed, and
                                                         the check passes
crossings   4 reset crossings not listed                 the two reset synchronizers
                                                         had no entry; now listed,
                                                         and the check passes
rtl         105 registers and 70 macro inputs differ     the layout's netlist is older
                                                         than the RTL of 2e1b206
slack       setup func SS -29.1 ps, 12 endpoints,        update ready path of synth-4,
            -224 ps in all                               listed as pending
sdc and     the audit of func at SS had not finished     it walks the 3,350 ports one
clocks      after 60 minutes                             by one; the configuration now
                                                         sets patience to 3
constrained the same audit                               as above
and
exceptions
record      no row in runs/signoff.csv                   a run with ``--record`` on the
                                                         final layout is still to come
=========== ============================================ ==============================

The constraint, clock and exception checks were therefore not judged on
this layout. The macro power came to 31.59 mW rather than 18 x 1.6 mW,
because the run-time macro view kept the library's leakage of 0.129 mW a
macro, and about 9 uW a macro is the switching of the read-data nets that
the macros drive. The view now has its leakage set to zero as well.

5. Sign-off slack of the synth-5 layout
=======================================

The routed synth-5 layout of the scratch folder was given to the sign-off's
slack check alone (``--only slack``), with its own netlist and DEF. Every
mode and corner passes, as listed below.

======== ========== ========== ==========
Mode     Corner     Setup ps   Hold ps
======== ========== ========== ==========
func     SS         +13.5      +19.0
func     TT         +110.7     +11.5
func     FF         +160.9     +6.4
shift    SS         +823.4     +19.0
shift    TT         +832.0     +11.5
shift    FF         +835.9     +6.4
======== ========== ========== ==========

The other checks were not run on this layout. The floorplan sizes the
outline from the netlist, and synth-5 grows it to 140.02 x 167.94 um, so the
bump feed points must be written again (``make bumps``) with the next layout
in ``build/layout``.

6. Routed layout of the frozen netlist
======================================

The synth-6 netlist (the synth-5 RTL with the macro leakage zeroed in the
run-time view) was taken through the whole flow in ``build/layout`` (run
route-3), and the outline of that run was frozen. The sign-off then found
one input port whose load setup repair had moved onto the port net ahead of
its buffer:

::

   fail port_buffers: 1 ports meet logic with no buffer or pad between:
   exec1_qidx[0]

The port nets are now held untouched after ``buffer_ports``, so later repairs
buffer behind the port buffer instead. Run route-4 is the adopted layout.

======== ======================================== ======== ======== =========
Run      Change                                   WNS ps   TNS ps   Hold ps
======== ======================================== ======== ======== =========
route-3  synth-6 netlist, frozen outline          +18.0    0        +3.7
route-4  port nets held after their buffers       +17.7    0        +8.1
======== ======================================== ======== ======== =========

Its sign-off is recorded in the sign-off record.

7. Post-route ECO stage
=======================

Stage ``15_eco`` (``flow/eco.tcl``) runs between detailed routing and
finish. It extracts the routed wires, repairs slew, capacitance, fanout,
setup and hold at the flow's derates and uncertainty with the port nets held,
legalizes only new and resized cells, destroys the wires of every changed
net and reroutes them incrementally. The setup margin is 5 ps and the hold
margin 3 ps, because sign-off read setup up to 1.2 ps and hold up to 1.3 ps
worse than the flow's extracted figures on routes 1, 2 and 4.

The stage was first run on the routed synth-4 layout of route-1 (run eco-1),
rebuilt from the RTL before the timing fixes of 2e1b206 with the current
routing scripts. The rebuild matched route-1 (59,433 cells, -42.2 ps behind
the tree, -52.1 ps at global route). The results are listed below.

=================== ============ =========== ============ ================
Figure              Before ECO   After ECO   Sign-off,    Sign-off,
                                             route-1      after ECO
=================== ============ =========== ============ ================
Setup WNS, SS       -38.8 ps     -37.8 ps    -29.1 ps     -27.2 ps
Setup TNS, SS       -527.5 ps    -520.5 ps   -224 ps      -220.3 ps
Hold WNS, FF        +9.2 ps      +9.2 ps     +7.9 ps      +7.9 ps
Slew, cap, fanout   0, 0, 0      0, 0, 0                  pass
Cells changed                    7 resized,
                                 0 added
Nets rerouted                    23
Router violations   0            0
=================== ============ =========== ============ ================

The stage ran in 26 s. It cannot close this layout: the failing path runs
from ``update0_ready`` through 17 gates that are already SLVT, and repair on
extracted wires only resizes a few cells. Downsizing was tried and gained
0.5 ps of worst slack for 45 ps more total negative slack, so the stage does
not size down. The sign-off figures come from ``--only slack,electrical`` on
the ECO'd layout in a scratch folder.

To exercise the insertion and reroute path, one scratch run raised the hold
margin to 15 ps on the same layout. It added 369 hold buffers, rerouted 957
nets and ended with 0 router violations (66 before the last pass), hold
rising from +9.2 to +14.4 ps, in 29 s. That run is not part of the flow.

On the frozen netlist (run eco-2, commit 78e0819) the stage finds nothing to
repair and changes nothing, in 22 s:

::

   eco before: setup_wns_ps 17.7
   eco before: hold_wns_ps 8.1
   eco: cells_added 0
   eco: nets_rerouted 0
   eco: route_violations 0
   eco after: setup_wns_ps 17.7

Finish writes the same DEF as route-4, byte for byte. Not exercised so far:
the retry after a pin without an access point (DRT-1231), and slew,
capacitance and fanout repair, since neither layout had such violations.
