.. ===========================================================================
.. derivative.rst : closure of the 8-lane derivative
.. ===========================================================================

=====================
The 8-lane derivative
=====================

1. Runs
=======

The derivative is the RTL of release 2.1 built with ``DRU_LANES_8`` on its
own outline (specification, section 11). It was taken from its first
synthesis through the flow to a GDS and one full sign-off run (the first
pass), and then closed to the margins of release 2.1. The runs are rows of
``runs/runs.csv`` and are listed below.

==================== ======== ======================================================
Run                  Commit   What it decided
==================== ======== ======================================================
synth-8lane-1        cbd5c41  38,773 cells, 6,511.6 um2 with scan flops, the outline
8lane-1              a70c3a3  first macro slots, -42.8 ps at global route
8lane-2              1fba8da  banks kept compact, routed clean at +15.6 ps
quick-8lane-1        b4ea5d1  timing, power, drop and layout groups of sign-off
first-pass-8lane     93fc30d  the first full sign-off run
m9-balance-8lane     24b832b  equal M9 straps, a side experiment, not committed
signoff-8lane-1      8b3389b  ``make LANES=8 signoff`` from a clean clone
slack-8lane-2        88fa2cf  sign-off timing of 8lane-2, the ten worst hold ends
extraction-8lane-2   88fa2cf  the flow's and sign-off's extraction of 8lane-2
8lane-3              67024c6  ECO on sign-off's extraction, equal M9 straps
timing-8lane-3       67024c6  sign-off slack, electrical and clocks of 8lane-3
ir-8lane-3           67024c6  sign-off drop of 8lane-3
ir-estimate-8lane-3  7d095a8  the flow's drop with the macro clock leaves on the grid
ir-estimate-16lane   7d095a8  the same on release 2.1's database
write-leaf-8lane     67024c6  write clocks one level up, an experiment, not committed
handoff-8lane-1      975cd7f  the hand-off set, its read-back and the crossings
drc-draws-8lane      67024c6  13 further DRC draws, every window outside the macros
ci-3.0               b788a0e  CI of the release commit on an idle machine
release-3.0-try1     b788a0e  the first release run, cut off by a machine shutdown
release-3.0          b788a0e  the release run: SIGNOFF PASS, figures recorded
==================== ======== ======================================================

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

3. Hold at FF
=============

3.1 Cause
---------

The first pass met hold at FF by +2.6 ps in sign-off, under the +5 ps that
release 2.1 keeps, into the write data of a macro. The flow's ECO stage had
repaired the same database to +6 ps. Sign-off's timing of that one path was
repeated by hand with sign-off's libraries, netlist and constraints, once
with sign-off's SPEF and once with the flow's (run extraction-8lane-2).

.. code-block:: text

   u_ftq.g_bank[1].target[17]$_DFF_P_ -> u_ftq.u_b1_x_target.u_macro/wdata_in[17]
                                  flow SPEF   sign-off SPEF
   data arrival                   232.5 ps    230.1 ps
   macro clock at wclk            172.6 ps    174.9 ps
   slack                           +7.2 ps     +2.6 ps

Everything but the parasitics was equal, so the 4.7 ps come from the
extraction. The layout tool's own extractor read 83.97 pF in all on the
finished DEF, and the open extractor that sign-off runs read 77.20 pF, with
1.8% more resistance, from the same rules and the same cut resistances. The
flow's data path came out later and the macro's clock leaf, a long
BUFx12f net with two macro clock pins, earlier. At 16 lanes the two differ
by under 1 ps at the same class of endpoint (release 2.1), which was not
measured again here.

3.2 Fix
-------

``flow/extract.tcl`` extracts a routed DEF as sign-off does: the DEF with
the kit's LEFs, the kit's cut resistances and rules, by the open
extractor. Its SPEF of 8lane-2 equals sign-off's byte for byte below the
header. A build whose settings set ``open_parasitics`` (the derivative)
repairs in its ECO stage on that SPEF of the detail-routed stage, and is
timed, checked and handed off on that SPEF of the finished stage. The hold
margin of the ECO stage stays 6 ps. The 16-lane build keeps the layout
tool's extraction, and its finished DEF still equals release 2.1's. The
ECO stage of 8lane-3 added 2 hold cells and resized 13 cells.

The ten worst hold endpoints at FF in sign-off, before (slack-8lane-2) and
after (timing-8lane-3), are listed below in ps.

================================================ ======== =======
Endpoint                                         Before   After
================================================ ======== =======
u_ftq.u_b1_x_target.u_macro/wdata_in[17]         +2.6     +13.8
u_ftq.g_bank[0].target[23]/D                     +7.4     +24.5
u_ftq.g_bank[0].target[17]/D                     +9.0     +9.8
u_fetch_in.d1_instr[188]/SI                      +10.1    +10.1
u_fetch_in.d1_pc[7]/SI                           +10.4    +10.4
u_ftq.g_bank[1].meta1[50]/SI                     +10.5    +10.5
u_decode_out.buffer[49]/SI                       +10.6    +10.6
u_decode_out.buffer[50]/SI                       +10.6    +10.7
u_ftq.u_b1_x_target.u_macro/wdata_in[50]         +10.8    +10.9
u_decode_out.buffer[189]/SI                      +10.9    +10.9
================================================ ======== =======

The two worst endpoints got their hold cells, and the rest of the layout
is that of 8lane-2: the endpoints that follow move by 0.1 ps at most. The
margins that the fix touched are compared below (sign-off, 8lane-2 against
8lane-3).

============================== ============== ==============
Figure                         8lane-2        8lane-3
============================== ============== ==============
Hold at FF                     +2.6 ps        +9.8 ps
Hold at SS                     +20.2 ps       +18.9 ps
Setup, func at SS              +17.6 ps       +16.3 ps
Port registers at SS           16.5 ps        16.5 ps
Clock slew at TT               30.4 ps        30.35 ps
============================== ============== ==============

Setup lost 1.3 ps at SS on the port path from ``exec2_qidx`` to
``u_exec_in.port_distance[23]``, which the ECO stage now times on
sign-off's parasitics with its setup margin of 15 ps, and it stays over
the +15 ps margin. Sign-off reads that path 2.6 ps worse than the flow's
routed timing on the same SPEF, because the two count the port budgets
from their own mean clock arrivals.

4. Grid and drop
================

4.1 M8 and M9
-------------

The first pass favoured VSS on M9 (2.0 um against 1.2 um) as well as on M8
in the north third, because VSS has four bumps against VDD's five. Sign-off
then read VDD as the weaker rail, 2.09% against 1.77% at peak. The per-bump
table (specification, section 11.5) shows why. The VDD bump at (67.5, 67.5)
carries 15.7 mW, second only to the VSS bump beside the macros, and
sign-off's worst VDD point, the macro clock leaf east of the last column at
(88.6, 67.8) um, lies 21 um from it on 1.2 um M9 straps. M9 now carries
equal straps of 1.6 um, and M8 keeps the VSS bias in the north third,
which the one VSS bump of the top row feeds. The drops per rail at peak are
listed below.

=========================================== ======= ======= =================
Analysis                                    VDD %   VSS %   Run
=========================================== ======= ======= =================
Sign-off, VSS favoured on M9                2.09    1.77    first-pass-8lane
Sign-off, equal M9 straps                   2.00    1.82    ir-8lane-3
Flow, finished stage, equal M9 straps       2.04    1.93    ir-estimate-8lane-3
Flow, global route, equal M9 straps         2.06    1.95    ir-estimate-8lane-3
=========================================== ======= ======= =================

At 1.25 times peak the worse rail reads 2.50% in sign-off, under the 2.75%
kept by release 2.1.

4.2 Estimate at global route
----------------------------

The flow's drop at global route read 20% under its finished stage's on
8lane-2 and 8% under on release 2.1's database. The power by group is not
the cause: the global-routed stage draws slightly more than the finished
one at both sizes, as listed below in mW.

======================= ============ ============ ============ ============
Group                   8 lanes, GR  8 lanes, fin 16 lanes, GR 16 lanes, fin
======================= ============ ============ ============ ============
Clock                   7.13         6.83         10.04        9.79
Sequential              9.11         9.08         14.59        14.60
Combinational           7.63         7.41         18.21        18.17
Macro                   28.96        28.96        31.17        31.19
Total                   52.83        52.28        74.01        73.76
======================= ============ ============ ============ ============

The hold and repair cells added after global route change little, and the
estimated wires of global route give 1% more power than the SPEF. The voltage
files show the cause. The 18 macro clock leaves are created by the tree
stage without supply connections, which only the finished stage adds, so
the analysis before it left them out. Sign-off's worst points of both
rails are such leaves at both sizes. With the rest of the die the two
stages agreed to 0.01 mV on average, and at the leaf of
``clkbuf_macro_7_core_clk`` a neighbour read 5.6 mV at global route and
13.9 mV finished. ``flow/power_report.tcl`` now joins every cell to the grid
before it solves, and the estimate is within 1% of the finished stage's, as
listed below.

================================= ============= =============
Analysis                          8 lanes       16 lanes
                                  VDD / VSS %   VDD / VSS %
================================= ============= =============
Global route, leaves left out     1.56 / 1.63   1.78 / 1.80
Global route, leaves on the grid  2.06 / 1.95   1.96 / 2.15
Finished stage                    2.04 / 1.93   1.94 / 2.14
Sign-off                          2.00 / 1.82   1.83 / 1.94
================================= ============= =============

The 16-lane figures are at 1.25 GHz. Its global-route figures with the
leaves left out are those of release 2.1's records, and its sign-off
figures those of run release-2.1. The estimate is now 2 to 11% above
sign-off's, which is on the safe side for the next outline.

5. Routed cells
===============

The routed cells of both builds are listed below by origin
(``scripts/cell_origins.py``, which classes every cell that the
synthesized netlist does not hold by the name that its stage gave it, and
fails on a cell that no rule names). Taps, fillers and decaps are left out.

==================================== ============== ==============
Origin                               8 lanes        16 lanes
                                     (8lane-3)      (release 2.1)
==================================== ============== ==============
Synthesized, kept                    37,721         58,862
Timing repair (rebuffer, split)      4,920          8,222
Hold repair                          3,692          4,554
Port buffers                         1,975          3,341
Clock tree                           1,190          1,584
Tie cells                            1,155          1,157
Slew and capacitance repair          27             35
Scan lockup latches                  11             8
Total                                50,691         77,763
Added against synthesized            +33.4%         +30.7%
Net growth (synthesized removed)     +30.7%         +26.4%
==================================== ============== ==============

The largest class is timing repair. Of its 4,920 cells, 2,567 come from the
timing-driven global placement, 845 from the repair stage and 1,508 from
the tree stage's repair, and 3,753 of them drive logic rather than a
register or macro pin. They hold setup at 847 ps, where the worst path
keeps +16.3 ps. The synthesis floor of 804 ps leaves the placed paths
little margin for wire, so the cells stay.

The growth is higher than at 16 lanes mainly because of cells that serve
the 18 macros, which the derivative keeps whole. The tie cells (one
TIEHIx1 for each of the 1,152 write-mask pins) and the hold cells on the
macros' write data (1,313, against 1,167 at 16 lanes) come to 2,468 cells
in the derivative and 2,324 at 16 lanes, 6.4% of the derivative's
synthesized cells and 3.8% of the 16-lane block's. Without them the net growth is 24.3% against 22.7%.

The hold cells serve 1,313 macro write-data pins, 1,191 register data pins
and 990 scan inputs. The write data needs the macro's 50 ps hold time plus
the lateness of the macro's clock leaf, which hangs one buffer below the
register leaves. A better leaf was tried (run write-leaf-8lane): each
macro's write clock on a leaf of its own one level up, since setup into
the write pins has 315 ps to spare at SS. It took the hold cells from
3,692 to 3,310 (write data 1,313 to 986), but the changed tree moved the
registers' mean arrival, and the worst port path lost 3.2 ps of setup in
the flow's timing (18.9 to 15.7 ps), which would spend the setup margin.
It was not kept, so the hold cells stay. The scan-input hold cells follow
from chains stitched by location across clock-gate domains; a chain order
by clock leaf was not tried. The port buffers are the single buffer that
each port must have, and the tie cells keep every tie net short and out of
the macro pin channels.

6. DRC windows
==============

The sign-off's DRC check runs the kit's deck on 39 windows of the
derivative's die a run, drawn at random from its grid of 13 by 15 (195
windows of at most 10 um). Further
draws with other seeds (``scripts/drc_draws.py``) were run on the layout of
8lane-3, which the release keeps, until every window outside the macro
outlines had been drawn or the time set aside for them ran out. The draws,
the windows drawn and those never drawn are listed in the release record
(``runs/release.rst``, section 3). No draw found a marker beyond the stock
rules.

7. Sign-off
===========

7.1 First pass
--------------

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

7.2 Closure
-----------

The closed database, 8lane-3, was judged by the sign-off command's timing
and drop groups while it was being closed (runs timing-8lane-3 and
ir-8lane-3), and its hand-off set was built and read back (run
handoff-8lane-1, commit 975cd7f, with ``make LANES=8 handoff`` at four
threads in 4 minutes 31 seconds). The figures are listed below. The
release run of commit b788a0e (release-3.0, ``runs/release.rst``) rebuilt
the same database from the RTL, ended in SIGNOFF PASS with 28 checks passed
and these figures, and recorded them in ``runs/signoff.csv``.

============================== ========================================
Figure                         8lane-3
============================== ========================================
Setup                          +16.3 ps func SS, +116.2 ps TT,
                               +165.1 ps FF; +773.8 ps shift SS
Hold, both modes               +9.8 ps FF, +18.9 ps SS
Port registers at SS           core_clk 16.5 ps, axi_clk 14.7 ps of the
                               mean
Clock slew at TT               30.35 ps (limit 60)
Worst data slew at SS          299.3 ps (limit 320)
Drop at peak                   2.00% VDD, 1.82% VSS; 2.50% at 1.25 x
Cells, utilization             50,673 routed; 68.18% in sign-off,
                               67.28% in the floorplan check
============================== ========================================

The hand-off read-back passed with every damaged copy rejected, the
timing models agree with the flat netlist within 2.7 ps (``decode0_valid``
at SS), and the crossings on the hand-off netlist and SPEF are listed
below in ps (``make LANES=8 check-crossings``, margin +15 ps).

====================== ======== ======== ======== ========
Crossing               Setup SS Setup TT Setup FF Hold FF
====================== ======== ======== ======== ========
axi_clk to core_clk    +36.8    +281.0   +412.7   +37.5
core_clk to axi_clk    +80.7    +280.3   +389.2   +90.1
====================== ======== ======== ======== ========

The least crossing rose from +27.8 ps in the first pass, which was read on
the flow's netlist and SPEF of 8lane-2, to +36.8 ps on the hand-off views,
whose SPEF is sign-off's extraction.

8. Own checks
=============

The project's checks of the derivative are those of the 16-lane block,
less the drop-in comparison with release 1.1, which applies only to the
16-lane outline, and with the clock crossings added. On 8lane-3 every one
passed, and each changed check was seen to fail on its damaged copy
(``runs/netlist_checks.rst``, section 3):

- floorplan and routed checks (utilization 67.28% routed, 16 chains of 548
  and 549 flops, M7 share 636 of 1,907 tracks or 33.4%, SLVT 17.9% placed
  and 10.8% routed);
- the port-clock check on the tree stage and the routed stage;
- the scan shift simulation through every chain, the four-state reset
  simulation and equivalence of both netlists with the RTL;
- the drop per rail and the bump loads of the finished stage;
- the hand-off read-back (abstract, netlist, GDS, timing models, SDCs, bump
  map and feed points) and the clock crossings.

9. Open
=======

- The hold cells stay (section 5). A write-clock leaf saved 382 of them
  but spent setup margin, and a chain order by clock leaf was not tried.
- The drop estimate before routing is now 2 to 11% above sign-off's
  (section 4.2), which is conservative for the next outline.
- The timing models and macro paths rest on the macro's typical view, as
  at 16 lanes.

10. CI
======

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

The release commit of release 3.0, b788a0e, was measured the same way on a
shallow clone with an empty HOME and nothing else on the machine, from 04:51
to 05:10 on 22 December. It passed in 19 minutes 4 seconds: the 16-lane
build took 1,144 s and set the length, and the derivative's build, which now
reads back its hand-off abstract, netlist, SPEF and SDCs and checks its
clock crossings, took 778 s against 406 s before (run ci-3.0). The load
average, sampled every 30 seconds, was 4.7 on average and 8.9 at most. Its
16-lane finished DEF has the SHA-256 26ffbf97 of release 2.1, its 16-lane
synthesized netlist 29ff7def, and the derivative's finished DEF the SHA-256
4ab0cae7 of run 8lane-3. Nothing was skipped, and the aim of 30 minutes
holds.

The last commit of the derivative's first pass, 6e254c5, was run the same
way from a shallow clone with an empty HOME, from 01:55 to 02:13 on
22 December: it passed in 17 minutes 34 seconds (16-lane build 1,054 s,
derivative 440 s), and its 16-lane finished DEF again has the SHA-256
26ffbf97 of release 2.1.
