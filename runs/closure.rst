.. ===========================================================================
.. closure.rst : timing closure of the 1.25 GHz grade
.. ===========================================================================

===================================
Closure of the 1.25 GHz speed grade
===================================

Release 2.0 closes core_clk at 800 ps and axi_clk at 1,600 ps (1.25 GHz and
625 MHz) on the outline, pins, pin order and bump map of release 1.1, and
the same database is signed off at the base grade of 847 ps. This record
gives the baseline, each fix with its cause and figures before and after,
the runs that failed, and the power by group. Every run is a row of
``runs/runs.csv``. Slack figures of the flow are at SS with scan flops,
clock gates, the 5% on-chip derate and the clock uncertainty in; "placed"
is the detailed placement stage with ideal clocks and estimated wires,
"global route" the estimate from the global routes, and "routed" the
extraction after detailed routing.

1. Baseline
===========

Run route-1250-base, commit b18f345: the revision 2 RTL as it was at the
start, synthesized and placed with the 1.25 GHz constraints
(``constraints/func_1250mhz.sdc``).

- Synthesis reached its floor of 760 ps by its own estimate: 60,703 cells,
  11,805 registers, 13.6% SLVT.
- Placed: WNS -10.3 ps, TNS -127.7 ps, 33 failing endpoints.
- After the tree and its repair: WNS -15.7 ps, TNS -134.0 ps.
- Global route, before its repair: WNS -118.4 ps, TNS -3,578.8 ps, 337
  failing endpoints; after its repair: WNS -6.9 ps, TNS -30.3 ps, 8
  endpoints.
- Routed, before the post-route ECO stage: WNS +0.1 ps, hold +8.6 ps at FF.
  The stage had nothing to repair at its margin of the time (5 ps).

The failing endpoints by class, as the stages write them
(``build/layout/paths_STAGE.txt``, ``flow/path_classes.tcl``):

==================== ============== ============== ========================================
Class                Placed         Global route,  Worst path (placed; global route)
                     (count, worst) before repair
==================== ============== ============== ========================================
ports                16, -10.3 ps   61, -13.0 ps   commit_valid to
                                                   u_exec_in.port_distance; decode0_ready
                                                   to u_decode_out.port_block
lane target funnel   0              15, -28.4 ps   u_return_stack.pointer to a lane's
                                                   lane_error
arbiter              17, -7.5 ps    118, -32.7 ps  u_exec_in.port_qidx through the queue
                                                   lookups to u_redirect_arb.winner_*
update ready into    0              0
the macros
macro reads          0              0
clock gate enables   0              8, -12.6 ps    u_exec_in.port_qidx to a clock gate's
                                                   ENA
other                0              135, -118.4 ps u_ftq.read_ptr to
                                                   u_ftq.g_update[1].exit_slot
==================== ============== ============== ========================================

TNS by class at placement: ports -69.1 ps, arbiter -58.6 ps. The worst
placed path runs from the commit port (its input budget ends at 440 ps)
through the multiplexer on commit_valid and the whole 8-bit subtraction of
each execute candidate's distance from the new age base.

2. Fixes
========

2.1 Execute distances, at the commit port (commit 819bd8b)
----------------------------------------------------------

Cause: ``port_distance <= exec_qidx - (commit_valid ? commit_qidx - 1 :
age_base)`` put commit_valid ahead of the subtractor. Fix: both differences
are formed in parallel and commit_valid selects between them, one
multiplexer ahead of the register. The value in every cycle is the same, so
no port changes in any cycle; the locked bench passes unchanged and the
proof of the synthesized netlist against the RTL covers it.

Run route-1250-fix1:

======================== ===================== =====================
Figure                   Before (base)         After (fix1)
======================== ===================== =====================
Synthesis                60,703 cells, 13.6%   61,484 cells, 15.1%
                         SLVT                  SLVT
Placed WNS, TNS          -10.3 ps, -127.7 ps   +4.1 ps, 0
Placed failing endpoints 33                    0
After the tree repair    -15.7 ps, -134.0 ps   +3.5 ps, 0
Global route, before     -118.4 ps,            -42.7 ps, -2,054.0 ps
repair                   -3,578.8 ps
Routed, before the ECO   +0.1 ps               -9.9 ps, -25.1 ps
stage
Routed, after the ECO    +0.1 ps (nothing      +5.1 ps (28 cells
stage (5 ps margin)      repaired)             resized, 94 nets)
Hold at FF               +8.6 ps               +5.7 ps
======================== ===================== =====================

The global route stage's own repair reached -4.2 ps in fix1 and was then
taken back whole by the router, because it cost hold slack at the register
files' write-address pins; the routed figure is thus the unrepaired global
route, detailed routed and extracted. The global route estimate reads far
worse than the extraction (-42.7 ps against -9.9 ps routed), as it did
before the fix.

2.2 Post-route repair margin (commit 3cc76b8)
---------------------------------------------

Cause: the ECO stage repaired to a margin of 5 ps, which left +5.1 ps of
flow slack, while sign-off has read setup up to 1.2 ps worse than the
flow's extraction. Fix: the stage repairs setup to a margin of 15 ps
(``flow/eco.tcl``), by sizing only, on the routed database.

Run route-1250-fix1b: the stage resized 137 cells and routed 459 nets again
with 0 router violations; setup +8.0 ps, hold +5.7 ps at FF, and
utilization 69.06% routed (79,093 cells, 12.6% SLVT).

2.3 Pins of release 1.1 (commit 200c892)
----------------------------------------

Cause: the pin stage had placed the pins by interface and edge with the
pin placer, which follows the netlist, so the 2.0 netlist moved 2,211 of
the 3,350 pins (``make check-dropin`` against the abstract of release 1.1
failed on route-1250-fix1b). Fix: the pin stage places every pin on the
layer and rectangle of release 1.1, from ``flow/pins_1.1.txt``, which
``scripts/pin_plan.py`` wrote from the abstract that the release run of
c36cb1c built. The DEF's PINS section then equals that of release 1.1, pin
for pin.

The 1.1 pins also suit the new netlist better. Run route-1250-pins: placed
+3.1 ps; global route -17.3 ps (TNS -56.6 ps, 12 endpoints) before its
repair and +7.8 ps after; routed +18.0 ps before the ECO stage, with hold
+3.9 ps at FF. The ECO stage then padded hold to a margin of 6 ps in place
of 3 ps (``flow/eco.tcl``): 7 buffers added, 5 cells resized, 24 nets
rerouted, 0 router violations, hold +5.6 ps and setup +18.0 ps (finish
stage +17.9 ps).

2.4 Slew of the scan enable tree (commit 05a0f00)
-------------------------------------------------

Cause: the functional constraints hold ``scan_en`` at 0 by case analysis, so
the flow's timing carried no slew on the scan enable tree and no repair of
the flow saw it, while sign-off judges the tree's slew in both modes. The
first release run of 2.0 (release-2.0-try1, commit 9ce3fc4) failed its
electrical check in both configurations: 362 ps at SS against the 320 ps
limit on nine inputs of one branch, an INVx1 driving eight INVx4 over 20 um.
The flow read the same net at 370 ps once the case analysis was lifted.
Fix: the post-route ECO stage lifts the case analysis for its electrical
repair and sets it again for timing, and its report counts the tree so.

Run route-1250-slew: 9 slew violations of the tree before the stage and 0
after, with 7 cells added, 6 changed and 26 nets routed again, 0 router
violations; setup +17.9 ps and hold +5.6 ps at the finish stage. Sign-off's
electrical check then passed in both configurations (13 of 13 items).

2.5 What was not needed
-----------------------

The placed WNS after fix 1 was positive, inside the 5% (40 ps) at which the
plan routes, so no synthesis setting, SLVT share, placement setting or
useful skew was changed: the clock-tree script has no useful skew, and SLVT
stays far under the 35% ceiling. No pipeline change was made, and the
floorplan (outline, macros, pins) is that of release 1.1, so nothing needed
the review that such a change gets, and the specification's pipeline is
unchanged.

3. Utilization
==============

On the outline of release 1.1 the utilization is what the 2.0 netlist
gives: 62.14% at the floorplan (9,989.5 um2 of cells with scan flops and
4,213.4 um2 of macros on a core of 137.862 x 165.780 um) and 69.06% routed
(run route-1250-fix1b). The floorplan check holds it to a routability
ceiling of 63%: the 62% at which the outline was sized plus its one-point
tolerance, since taps, the tree and repair add about 7 points and the
layout has been seen to route clean only up to about 69%. A floorplan with
one macro more (63.17%) fails it (``make check-floorplan-damaged``).

4. Results at both grades
=========================

The release run of commit 9b239d3 (release-2.0, ``runs/release.rst``)
signed the one database off in both configurations. Its figures, with the
base of release 1.1 (run release-1.1, 1.18 GHz on the 1.1 layout):

=========================== =============== =============== ===============
Figure                      2.0 at 1.25 GHz 2.0 at 1.18 GHz 1.1 at 1.18 GHz
=========================== =============== =============== ===============
Setup, func SS              +17.1 ps        +38.3 ps        +19.1 ps
Setup, shift SS             +4,324.5 ps     +4,324.5 ps     +4,251.9 ps
Reset recovery, shift SS    +780.3 ps       +827.3 ps       +824.1 ps
Hold, FF, both modes        +6.5 ps         +6.5 ps         +7.0 ps
Clock-pin slew, TT          27.2 ps         27.2 ps         29.4 ps
Port registers, core_clk    29.2 ps         29.2 ps         13.4 to 14.6 ps
(sign-off, SS)
IR drop at peak             2.143%          2.023%          1.955%
IR drop at 1.25 x peak      2.679%          2.528%          2.443%
Routed cells                79,715          79,715          78,737
=========================== =============== =============== ===============

The reset ports' bound follows the grade's core_clk period in both modes
(800 or 847 ps), so the recovery figure of the shift mode differs between
the grades while its setup does not. The sign-off's setup_slack figure of
the shift mode is the smaller of the two, +780.3 ps and +827.3 ps.

5. Power by group
=================

Power at the peak workload (``+test=workload``), at TT in the functional
mode, as the sign-off's power check reports it, in mW. The workload runs at
each configuration's clock, and each macro draws the configuration's 1.7 mW
(1.25 GHz) or 1.6 mW (1.18 GHz). Every figure rests on the abstract macro
view and is an estimate; glitch power is left out.

=============== =============== =============== =========================
Group           2.0 at 1.25 GHz 2.0 at 1.18 GHz 1.1 at 1.18 GHz (base)
=============== =============== =============== =========================
Clock           13.15           12.42           12.50
Sequential      14.65           13.84           13.91
Combinational   19.89           18.79           18.15
Macro           31.16           29.33           29.34
Leakage         0.25            0.25            0.22
Total           78.85           74.38           73.89
=============== =============== =============== =========================

At 1.18 GHz the 2.0 layout draws 0.5 mW (0.7%) more than release 1.1, most
of it in the combinational group of the faster netlist. From 1.18 to 1.25
GHz the dynamic groups grow by the clock ratio (5.9%) and the macros by the
configured 1.7 against 1.6 mW.

6. Failed runs
==============

- release-2.0-try1: the first release run, of commit 9ce3fc4, stopped by
  hand after 62 minutes once the electrical check had failed in both
  configurations (section 2.4).
- route-1250-mixed: a layout run and a second make target were started at
  once in one build folder, so the second rebuilt synthesis and the first
  stages from changed RTL while the first routed. Its figures mix two
  netlists and were discarded; the baseline was run again alone
  (route-1250-base).
