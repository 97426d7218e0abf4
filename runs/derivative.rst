.. ===========================================================================
.. derivative.rst : first pass of the 8-lane derivative
.. ===========================================================================

=====================================
First pass of the 8-lane derivative
=====================================

1. Runs
=======

The derivative is the RTL of release 2.1 built with ``DRU_LANES_8`` on its
own outline (specification, section 11). It was taken from its first
synthesis through every stage of the 16-lane flow to a GDS, and then through
one full sign-off run. The runs are rows of ``runs/runs.csv`` and are listed
below.

================= ======== ======================================================
Run               Commit   What it decided
================= ======== ======================================================
synth-8lane-1     cbd5c41  38,773 cells, 6,511.6 um2 with scan flops, the outline
8lane-1           a70c3a3  first macro slots, -42.8 ps at global route
8lane-2           1fba8da  banks kept compact, routed clean at +15.6 ps
quick-8lane-1     b4ea5d1  timing, power, drop and layout groups of sign-off
first-pass-8lane  93fc30d  the full sign-off run
m9-balance-8lane  24b832b  equal M9 straps, a side experiment, not committed
================= ======== ======================================================

The layout of 8lane-2 was built with ``make LANES=8 route gds`` at four
threads: 3 minutes from the synthesized netlist to the finished DEF.

2. Floorplan
============

The first floorplan (8lane-1) filled the six columns by reader with the
copies of both banks spread over every tier. Placement gave +17.3 ps, but
global route left one endpoint at -42.8 ps:

.. code-block:: text

   u_ftq.read_ptr[0]$_SDFF_PP0_/QN -> u_ftq.u_b1_u_meta0.u_macro/ren_in
     rebuffer2160/Y (BUFx3_ASAP7_75t_L)   fanout 5, 38.5 fF, 167.7 ps slew
     hold11870/Y (HB1xp67_ASAP7_75t_R)    118.9 ps into ren_in
                                 -42.8   slack (VIOLATED)

The read enable of a bank fanned out over macros up to four tiers apart,
and the hold cells that the macro pins need sat on the long wire. The
committed slots keep bank b1 in the lowest tier and the west of the second
and bank b0 above it. With that change alone (8lane-2) placement gave
+17.6 ps, global route +2.3 ps with no overflow, and the routed and
repaired layout +15.6 ps at SS and +6.5 ps of hold at FF in the flow's own
timing, with no router violation.

The congestion map of 8lane-2 (``make LANES=8 congestion-map``, the global
routes' demand against the tracks of M2 to M7 by 6 um tile) has a mean of
38.9% and a highest tile of 94.8%, against 48.1% and 114.6% for the 16-lane
layout of release 2.1. The fullest tiles, at 80 to 95%, lie in the west
port band beside the first macro column, where the 906 west pins meet the
update copies' pins. The router reports its tightest gcell at 122% of what
detailed routing can fill and 9.3% of the die above 100% (release 2.1: 121%
and 6.5%). The layout picture (``runs/routed_8lane.png``) shows the lane
band under the north edge and the macros low in the west.

3. Grid and drop
================

The load of each bump is listed in the specification, section 11.5. The
drop of each rail was read at three points, as listed below, all at peak
power.

========================================== ======= ======= ===================
Analysis                                   VDD %   VSS %   Run
========================================== ======= ======= ===================
Flow, global-routed stage                  1.66    1.53    8lane-2
Flow, finished stage with its SPEF         2.11    1.90    8lane-2
Sign-off ir                                2.09    1.77    first-pass-8lane
Flow, finished stage, M9 1.6 um both nets  2.05    1.94    m9-balance-8lane
========================================== ======= ======= ===================

Sign-off's worst VDD point is the macro clock leaf ``clkbuf_macro_7_core_clk``
at (88.6, 67.8) um, in the channel east of the last column, and its worst
VSS point another macro leaf at (88.6, 99.4) um. Both rails are under the
aim of 2.2% and the bar of 2.4%. VSS was favoured on M9 as well as on M8
because of D1, and it has turned out the stronger rail, since the macros
draw on the lower VSS bumps. Equal M9 straps take 0.06 points off VDD and
add 0.04 to VSS. This is left to closure. The global-routed analysis reads
20% under the finished one here, against 8% on the 16-lane layout, so a
plan from it needs that margin.

4. Sign-off
===========

``signoff run signoff/pistachio_dru_8lane.toml -j 8`` ran on 8lane-2 in a
clean worktree of commit 93fc30d with a copy of the build, in 17 minutes
10 seconds. It ended in SIGNOFF FAIL: 28 checks passed, five were not
applicable, and record failed.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 204 s
   PASS  clocks       16 of 16 items passed, 1022 s
   PASS  drc          3 of 3 items passed, 550 s
   PASS  ir           2 of 2 items passed, 637 s
   PASS  mutants      2 of 2 items passed, 642 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pistachio_dru_8lane: run once with --record, and commit it
   SIGNOFF FAIL pistachio_dru_8lane (not signed off): 28 passed; failed: record

The record fails because the derivative has no recorded figures yet. Its
figures are recorded by its release run once closure is done, so the item
stands in ``signoff/pending``. The main figures of the run are listed below.

============================== =====================================================
Figure                         first-pass-8lane
============================== =====================================================
Setup, func                    +17.6 ps SS, +115.6 ps TT, +164.1 ps FF
Setup, shift                   +773.8 ps SS
Hold, both modes               +2.6 ps FF (into ``u_ftq.u_b1_x_target`` wdata),
                               +20.2 ps SS
Port registers                 core_clk within 16.5 ps of the mean at SS (limit 42.35)
Clock slew                     30.4 ps at TT (limit 60)
Power at 1.18 GHz              52.05 mW: clock 6.83, sequential 8.97, combinational
                               7.30, macro 28.96, leakage 0.09
IR drop                        2.09% at peak, 2.61% at 1.25 times peak (goal 3%)
Throughput                     1,000 blocks per 1,000 cycles at 8 lanes
Aspect                         1.1991 (goal 1.19 to 1.21)
Cells                          38,773 synthesized, 50,672 routed (limit 94,000)
Utilization                    62.05% at the floorplan, 68.18% routed in sign-off
                               (67.28% of the core in the floorplan check)
DRC, LVS                       passed; LVS traced 53,432 nets and 2,008 ports
============================== =====================================================

The power and the drop rest on the configured macro figure of 1.6 mW, the
full-rate figure, while the workload writes each macro every other cycle,
so both are conservative estimates. Paths into and out of the macros are
estimates too, because the macro view is typical only.

The same sign-off ran again in ``make LANES=8 signoff`` from a clean clone
of commit 8b3389b beside the lock (run signoff-8lane-1). That run rebuilt
the layout from the RTL, with a finished DEF equal to that of 8lane-2 byte
for byte, and ended in SIGNOFF OPEN: the same 28 checks passed, and record
stood open under its row in ``signoff/pending``. The sign-off command took
22 minutes at 14 threads and the whole target 28 minutes 34 seconds.

5. Own checks
=============

The project's checks were run on the derivative's database of 8lane-2 in
its build folder, and again by ``make LANES=8 signoff`` in run
signoff-8lane-1, and every one passed:

- floorplan and routed checks (utilization, keep-outs, pin sides and layers,
  macro orientation, 16 chains of 548 and 549 flops, routing layers, M7
  share 636 of 1,907 tracks or 33.4%, SLVT 17.9% placed and 10.8% routed);
- the port-clock check on the tree stage (core_clk within 15.6 ps of the
  mean at SS) and on the routed stage (18.7 ps at SS, limit 30), at SS, TT
  and FF;
- the scan shift simulation through every chain (8,774 flops) and its two
  damaged netlists, rejected;
- the four-state reset simulation at 847 ps on the RTL and the synthesized
  netlist, and its damaged RTL, rejected;
- equivalence of the synthesized and the finished netlists with the RTL;
- the drop per rail and the bump loads of the finished stage
  (``make LANES=8 ir-report-finish``);
- the clock crossings (``scripts/clock_crossings.tcl``, run by hand at SS
  and FF on the routed netlist and the flow's SPEF of 8lane-2, since the
  derivative has no hand-off views yet): the least axi_clk to core_clk
  setup slack is +27.8 ps at SS (margin +15 ps), core_clk to axi_clk
  +74.1 ps, and the least hold slacks at FF are +38.4 ps and +92.5 ps.

6. Open
=======

- The hold margin at FF is +2.6 ps, under the +5 ps that the 16-lane block
  keeps. It is listed in ``signoff/pending`` as the project's own item.
- The clock crossings were read on the flow's netlist and SPEF, not on
  hand-off views, which the derivative does not have yet.
- The hand-off set, the timing models and the record of the figures follow
  in the release of the derivative.
- The balance of the M9 straps (section 3) is left to closure.

7. CI
=====

``make ci`` builds the 16-lane block and the derivative side by side, each
in its own folder, one job at a time in each. Every job's thread count is
fixed: synthesis, layout, equivalence, the simulations and the bench build
take 4, and the sign-off command's function group and early check take 7,
so the two builds never ask for more than 14 of the 15 cores.

``.ci/run`` was measured on a shallow clone of commit a008f48 with an empty
HOME, with nothing else running on the machine, from 01:12 to 01:29. It
passed in 17 minutes 13 seconds. The derivative's build took 6 minutes
46 seconds and the 16-lane build 17 minutes 13 seconds, so the 16-lane build
sets the length. The machine's load average, sampled every 30 seconds, was
4.2 on average and 8.5 at most. The steps of each build, read from those
samples to within 30 seconds, are listed below.

============================================ ============ ============
Step                                         16 lanes     8 lanes
============================================ ============ ============
Lint and synthesis                           1 min 30 s   0 min 30 s
Layout to the finished stage and pictures    3 min 30 s   2 min 00 s
Equivalence, scan, reset and port clocks     1 min 30 s   0 min 30 s
Hand-off views and checks, bench comparison  3 min 00 s   none
Function group (bench, coverage, mutants)    3 min 30 s   2 min 30 s
Early checks and stage slack                 4 min 10 s   1 min 30 s
============================================ ============ ============

The early checks of the two 16-lane configurations run one after the other
and take the longest single step. A first measurement of commit 6ca2e04
took 17 minutes 16 seconds, but another mutant run of 4 threads shared the
machine for part of it, so it is not the recorded length. In both clones the finished DEF of the
16-lane build equals the one of run release-2.1 byte for byte, its
synthesized netlist has the SHA-256 29ff7def of release 2.1, and the
derivative's finished DEF equals that of run 8lane-2.

The last commit of the derivative's first pass, 6e254c5, was run the same
way from a shallow clone with an empty HOME, from 01:55 to 02:13 on
22 December: it passed in 17 minutes 34 seconds (16-lane build 1,054 s,
derivative 440 s), and its 16-lane finished DEF again has the SHA-256
26ffbf97 of release 2.1.
