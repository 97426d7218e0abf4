.. ===========================================================================
.. synthesis.rst : first synthesis of the full RTL
.. ===========================================================================

=============================
Synthesis of the full RTL
=============================

1. Run
======

The full 16-lane RTL was synthesized at the slow corner
(ASAP7 SS, LVT, RVT and SLVT) with the functional-mode constraints, by
``make synth``. The tool, its settings and the command stand in the tools
folder. Timing figures are the synthesis estimate of the layout, with ideal
clocks, the 5% derates and 25 ps of setup uncertainty. The register-file
macros are timed by their typical-only view with a 10% derate, so every path
into or out of them is an estimate.

2. Cause and fix
================

The first run missed the 847 ps clock by 249 ps. Its worst paths ended at
output ports, where synthesis charged its estimated clock tree (157 ps) to
each output delay. Sign-off counts port budgets from the registers' mean
clock arrival, so that charge does not exist there. The synthesis script now
gives the clocks a latency of zero, which counts ports the same way. The miss
fell to 110 ps.

At the given clock the build still judged the clock out of reach and aimed at
what it thought reachable. A build for speed showed a period of 755 ps, so
the clock is in reach. The adopted run frees the period with a floor of
805 ps (5% under the clock, as room for layout) and a trade-off of 3 at high
effort. It reaches 805 ps for 2% more cell area than the medium build.
Runs synth-1 to synth-3 read the RTL of commit c132778 and synth-4 that of
c6129b6, which changed the redirect and reset logic in a few lines.

The runs are compared below. Cells include the 18 macros, and area includes
their 4,128 um2 of the synthesis library (229.3 um2 each). Their LEF outlines
cover 4,213 um2.

======== ============================== ======== ======== ====== ======== =========
Run      Settings                       Cells    Logic    SLVT % Area um2 Slack ps
======== ============================== ======== ======== ====== ======== =========
synth-1  medium, clock 847              59,927   59,641   6.9    12,849   -249
synth-2  as 1, clock latency 0          59,940   59,637   10.8   12,878   -110
synth-3  as 2, high effort              56,898   56,561   8.3    12,625   -87
synth-4  high, free period, floor 805   59,433   58,629   14.5   13,010   +42
======== ============================== ======== ======== ====== ======== =========

3. Adopted netlist
==================

The figures of synth-4 are listed below.

=========================== =========================================
Figure                      Value
=========================== =========================================
Cells                       59,433 (59,415 standard cells, 18 macros)
Logic cells                 58,629 (buffers and ties aside)
Flops                       11,749 (11,745 DFFHQNx1 to x3, 4 DFFASRHQNx1)
Clock gates                 992 ICGx1_ASAP7_75t_R
SLVT share                  14.5% (8,586 cells)
Standard cell area          8,882 um2
Period by estimate          805 ps
Run time                    31 s on 4 threads
=========================== =========================================

The latest paths of the estimate, at its 805 ps period, are listed below.
They spread over five units at nearly equal slack, so no single path limits
the clock.

=============================================== ============================================ ========== ========
Start                                           End                                          Arrival ps Slack ps
=============================================== ============================================ ========== ========
u_exec_in.age_base[2]                           clock gate enable in the decode output       618        10
u_fetch_in.d1_instr[97]                         g_lane[3].u_check_lane.lane_error            773        10
u_return_stack.pointer[4]                       g_lane[15].u_check_lane.lane_error           772        11
update0_ready (input, 45%)                      u_ftq bank 0 target macro raddr_in[5]        658        10
update0_ready (input, 45%)                      u_ftq.g_update[0].exit_taken                 777        11
u_redirect_arb.winner_qidx[0]                   enq1_ready (output, 40%)                     401        11
u_exec_in.age_base[2]                           decode1_valid (output, 40%)                  396        16
=============================================== ============================================ ========== ========

Note that ``enq0_ready``, ``enq1_ready``, ``decode0_valid`` and
``decode1_valid`` are decoded from registers inside the block, and
``update0_ready`` reaches the FTQ macros' read address and the update
registers through logic. These port paths have the least room left after
layout.

4. Checked and not checked
==========================

The early sign-off check on this netlist passed the constraint checks (sdc,
constrained and exceptions) in both modes. An OpenSTA run of the netlist
without wires or repair showed a worst slack of -183 ps at ``enq1_ready``,
of which 299 ps sit on one unbuffered net of 42 fF that layout repair
buffers. It was not used as a figure.

Not checked yet: equivalence with the RTL, timing after placement, the hold
corner, and the 8-lane build beyond lint. Inferred clock gates take their
SE pin from a tie cell, so the scan step must move every SE pin onto
``scan_en``.

5. 8-lane derivative
====================

5.1 Run synth-8lane-1
---------------------

The 8-lane derivative is the RTL of release 2.1 built with the define
``DRU_LANES_8``, which halves the check lanes and removes the second fetch,
enqueue, update and decode ports. It was synthesized on commit cbd5c41 by
``make LANES=8 FLOW_GRADE=1180mhz synth`` at the base grade (core_clk
847 ps), with the settings of synth-4: high effort, trade-off 3 and a free
period with a floor of 804 ps, 5% under the clock. The 16-lane netlist of
release 2.1 was made by ``make synth`` at the 1.25 GHz grade, whose floor is
760 ps.

The figures of both netlists are listed below. They are read from the counts
file and the log of each run.

=========================== ==================================== ====================================
Figure                      synth-8lane-1                        Release 2.1, 16 lanes
=========================== ==================================== ====================================
Cells                       38,791 (38,773 standard, 18 macros)  61,502 (61,484 standard, 18 macros)
Logic cells                 38,539 (buffers and ties aside)      60,457
Flops                       8,778 (8,774 DFFHQNx1 to x3,         11,805
                            4 DFFASRHQNx1)
Clock gates                 766 ICGx1_ASAP7_75t_R (763 inferred  1,000 ICGx1_ASAP7_75t_R (996
                            for 4,136 register bits)             inferred)
SLVT share                  9.8% (3,793 cells)                   15.1% (9,282 cells)
Standard cell area          5,871.9 um2                          9,129.2 um2
Area with scan flops        6,511.6 um2                          9,989.5 um2
Period by estimate          804 ps (the floor), slack +81.6 ps   760 ps (the floor), slack +31.1 ps
=========================== ==================================== ====================================

Area with scan flops counts every DFFHQNx1 to x3 at the size of its scan twin
SDFHx1 to x3, which the flow puts in its place. The worst path of the 8-lane
estimate runs from ``u_exec_in.port_qidx[0]`` to a clock gate enable.

5.2 Size by unit
----------------

Every cell of both netlists is given to a unit by ``scripts/synth_units.py``.
A named register, macro or instantiated cell keeps the unit of its name, and
every clock gate is counted in a row of its own. An anonymous cell takes the
unit that most of its loads give (a named cell, an output port, or an
anonymous load found the same way), and a clock gate passes on the unit of
the registers it clocks. A cell whose loads give none would take the unit of
its drivers, but no cell of either netlist needed it. The totals equal the
counts files, and the areas with scan flops are 9,989.5 and 6,511.6 um2.

The table below was made from the release 2.1 netlist and that of
synth-8lane-1, each beside its counts file, by ``python3
scripts/synth_units.py LANES16.v LANES8.v --label 16 8 --scan-area 9989.5
6511.6 --doc runs/synthesis.rst``. Area is with scan flops, in um2, and the
differences are 8 lanes less 16.

.. generated by scripts/synth_units.py: begin units

======================= ======== ======== ======= ======= ======= ======= ========== =========
Unit                    Cells 16 Flops 16 Area 16 Cells 8 Flops 8  Area 8 Cells diff Area diff
======================= ======== ======== ======= ======= ======= ======= ========== =========
Check lanes (g_lane[*])   11,929    1,344 1,754.3   5,703     672   847.4     -6,226    -906.9
Slot select                  706      176   134.3     360     119    75.0       -346     -59.2
Redirect arbiter           3,716       75   469.1   4,104      75   505.4       +388     +36.2
Redirect out               1,610      191   224.0   1,591     191   224.6        -19      +0.6
FTQ control                9,525    2,953 1,709.7   6,539   2,616 1,290.2     -2,986    -419.4
History                   12,895    1,098 1,612.4   8,969   1,098 1,218.3     -3,926    -394.1
Return stack               5,380    1,509   971.6   5,153   1,509   930.1       -227     -41.5
Fetch in                     775      727   270.3     373     364   133.8       -402    -136.5
Execute in                   722      328   160.3     710     328   161.1        -12      +0.8
Decode out                12,138    3,199 2,266.8   3,416   1,601   770.9     -8,722  -1,496.0
AXI registers              1,060      197   149.9   1,061     197   149.3         +1      -0.6
Reset synchronizers           12        8     3.2      12       8     3.2          0       0.0
Clock gates                1,000        0   262.4     766       0   201.0       -234     -61.4
Scan ports                    16        0     1.2      16       0     1.2          0       0.0
Standard cells            61,484   11,805 9,989.5  38,773   8,778 6,511.6    -22,711  -3,477.9
======================= ======== ======== ======= ======= ======= ======= ========== =========

.. generated by scripts/synth_units.py: end units

5.3 Against the plan's estimate
-------------------------------

The plan estimated about 47,000 cells and 7,600 um2 for the derivative. It
took the unit figures of release-2.1 in Table 1 of *Power of the routed block*
(section 1, Power by unit), which count the routed 16-lane database. It halved
the check lanes, decode out, fetch in and slot select, took the registers of
the second enqueue and update ports out of the FTQ, and held every other unit.
The enqueue registers are taken below as those of the second FTQ bank, 661
registers in all with the update port's. The 7,600 um2 agrees with the 16-lane
area with scan flops scaled by cells (9,989.5 x 47,000 / 61,484 = 7,636 um2).
Synthesis gave 38,773 cells, 17.5% under 47,000, and 6,511.6 um2, 14.3% under
7,600.

The routed figures do not explain the miss. That table counts the cells that
layout added (12,225 repair cells, 3,341 port buffers, 1,584 tree buffers and
594 scan cells) in rows of their own, so the unit rows hold 60,001 cells
against the netlist's 61,484. The same rule on the synthesized 16-lane figures
gives 48,050 cells, 897 more than on the routed ones, so the routed basis made
the estimate smaller, not larger. The miss lies in what scales with the lane
count, as the table below shows. The plan column repeats the rule on the
routed figures (47,153 cells), the basis column is what the synthesized
figures change in it, and the scaling column is the rest of the difference
from synth-8lane-1. The basis column also holds what the two attribution rules
differ by, since the power table has a rule of its own.

======================= ========= ====== ===== ============== ============= ======= ======
Unit                    Routed 16   Plan Basis Plan, synth 16 synth-8lane-1 Scaling   Miss
======================= ========= ====== ===== ============== ============= ======= ======
Check lanes (g_lane[*])    11,636  5,818  +147          5,965         5,703    -262   -115
Slot select                   702    351    +2            353           360      +7     +9
Redirect arbiter            3,380  3,380  +336          3,716         4,104    +388   +724
Redirect out                1,545  1,545   +65          1,610         1,591     -19    +46
FTQ control                10,159  9,498  -634          8,864         6,539  -2,325 -2,959
History                    12,644 12,644  +251         12,895         8,969  -3,926 -3,675
Return stack                5,274  5,274  +106          5,380         5,153    -227   -121
Fetch in                      763    382    +6            388           373     -15     -9
Execute in                    597    597  +125            722           710     -12   +113
Decode out                 11,275  5,638  +431          6,069         3,416  -2,653 -2,222
AXI registers               1,011  1,011   +49          1,060         1,061      +1    +50
Reset synchronizers            15     15    -3             12            12       0     -3
Clock gates                 1,000  1,000     0          1,000           766    -234   -234
Scan ports                      0      0   +16             16            16       0    +16
Standard cells             60,001 47,153  +897         48,050        38,773  -9,277 -8,380
======================= ========= ====== ===== ============== ============= ======= ======

Three units account for the miss.

* History (-3,926). The ring takes one write port per block in D2 besides
  the repair write, so at 8 lanes each of its 1,024 bits loses one of its
  two D2 ports. Its 1,098 registers stay, and its logic falls from 11,797 to
  7,871 cells (11.5 to 7.7 cells a bit). The plan held the history fixed.
* Decode out (-2,653 beyond half). The buffer is four blocks deep for each
  decode port, so its registers halve exactly (3,199 to 1,601). Each port
  selects among two sources a block, so the select logic shrinks faster
  than the ports, from 8,939 to 1,815 cells.
* FTQ control (-2,325). Only 337 registers leave the FTQ: the 333 of the
  second update port and four bits of the second block. The 328 registers
  of the second bank stay, because both banks remain and are loaded in turn
  from the one enqueue port. The logic of the second block (update reader,
  enqueue accept and bank port select, D2 forwarding compares) leaves with
  it, from 6,572 to 3,923 cells.

The redirect arbiter has no logic that depends on the lane count, yet it was
built 388 cells (36.2 um2) larger than at 16 lanes. The clock gates follow
the register groups that remain (763 inferred against 996). The other units
are within 262 cells of the rule. Nothing was added to or removed from the
design to approach the estimate.

The planned size, corrected to synth-8lane-1, is therefore 38,773 standard
cells and 6,511.6 um2 with scan flops, plus the 18 macros.

5.4 Checked and not checked
---------------------------

The unit tables of both netlists reconcile with their counts files in cells,
logic cells, flops, SLVT cells, macros and area. The 16-lane netlist was
built at the 760 ps floor and the 8-lane one at 804 ps, so each unit's
difference mixes the lane count with the floor. A 16-lane build at 804 ps,
which would separate the two, was not run. Run synth-8lane-1 itself ran no
layout, equivalence or sign-off check; those were run later, in runs
8lane-2 and first-pass-8lane (*First pass of the 8-lane
derivative*, sections 4 and 5).
