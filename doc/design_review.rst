.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

=====================
Design review record
=====================

1. Findings on the plan
=======================

The plan was reviewed by reading only, against the requirements, in three
parts: ordinary operation; limits, errors and mode changes; and the budgets.
Each finding below was shown with a failing case, and the plan carries every
fix. A finding counts as covered only once the named test or run exists and
passes.

===== ======== ================================================== ================================================== ======================================
ID    Severity Failing case                                       Fix                                                Test or run
===== ======== ================================================== ================================================== ======================================
R1    high     Age taken from the live commit pointer flips when  Age is the 8-bit distance from the block before    runs redirects and random
               the redirecting block commits: a held redirect on  the commit pointer, for held and issued redirects
               block 20 falls to distance 255 and loses to a      alike, so every position lies at 0 to 128.
               wrong-path candidate on block 26.
R2    high     A correctly predicted bctr in a PLT stub is        Predecode treats b, bc, bclr, bcctr and bctar as   run errors
               flagged as a predicted-taken non-branch, and       branches. Targets are checked for b and bc only,
               bcctrl pushes nothing.                             the stack for bclr.
R3    medium   Pushing on every LK = 1 and popping on every bclr  One stack operation per block, at the branch where  runs errors and random
               corrupts the stack on a not-taken beqlr or a bl    the block leaves.
               after the predicted-taken slot.
R4    medium   A decode stall of three or more cycles freezes D0  D0 to D2 run on every accepted pair, with a buffer  run stalls (latency assertion)
               to D2 and a decode redirect leaves after 7 or 8    of four pairs ahead of the east port and fetch
               cycles.                                            ready from its free space.
R5    medium   Dropping "ports with suffix 1" at 8 lanes also     The 8-lane build drops fetch1, enq1, update1 and    make lint, 8-lane build, in CI
               removes exec1.                                     decode1 only.
R6    high     Wrong-path pairs leave the east port in the two    A flush with queue index and slot goes to decode    every run (flush monitor)
               cycles between an execute redirect's capture and   when a winner is registered, and younger pairs are
               its issue.                                         dropped in the block.
R7    medium   Sampling a free-running count invents events       The AXI side reloads its sample without adding      runs core_reset and axi_reset
               across a reset of either domain.                   while either domain is in reset.
R8    medium   The planned synchronizer cell does not exist in    Synchronizers use DFFASRHQNx1 and stay off the      synth-4; sign-off crossings
               the ASAP7 libraries.                               chains.
R9    medium   Replacing or withdrawing a redirect or east offer  The datasheet allows it on these ports, and their   runs random and redirects
               breaks the stable-offer rule of valid/ready.       receivers sample only on a transfer.
R10   medium   In shift the divided clock would shift the AXI     Both clock ports carry the shift clock, the chip    scan shift simulation (CI)
               flops at half rate and lose bits.                  bypasses the divider, and a lockup latch sits
                                                                  where a chain changes clock.
R11   high     The stock macro view counts about 7 mW per macro,  Power and IR use a copy of the view with internal   sign-off power, 29.34 mW
               so IR would be judged at 2.5 to 3 times the        power zeroed, and signoff adds 1.6 mW per macro.
               specified current.
R12   medium   Stage budgets of 700 and 550 ps miss by about      Budgets of 650 ps between flops and 510 ps after a  place-3 (-41.1 ps), route-4
               50 ps at SS with scan flops and derated clocks.    macro read.
R13   medium   A synthesis change can push the cell count past    Lane count nearest 80,000 cells and never above     synth-1 to synth-4
               what signoff fits on the machine.                  110,000, recounted at every synthesis change.
R14   medium   The top row of bump windows sticks out of the      Windows are clipped to the outline and listed in    bump map, sign-off ir 1.96%
               outline.                                           the bump map.
===== ======== ================================================== ================================================== ======================================

2. Findings of the second review
================================

A second reading of the plan found the cases below. Each held for the plan
as it stood, and each fix is now in the interface datasheet.

===== ======== ================================================== ================================================== ======================================
ID    Severity Failing case                                       Fix                                                Test or run
===== ======== ================================================== ================================================== ======================================
S1    high     Enqueues accepted between the trim and the         Every enqueue accepted in the redirect window is   run redirects (case 1)
               redirect's transfer shift every later queue index  dropped, and the first block enqueued after the
               by the wrong-path blocks.                          transfer is k + 1.
S2    high     Fetch bundles accepted after the flush but before  Every fetch bundle accepted in the redirect window  runs redirects and random
               the transfer reach decode behind the flush.        is dropped before it changes any state.
S3    high     A branch after the predicted-taken slot, or before Only slots from the entry slot through the          run errors
               the entry slot, raises an error and redirects a    predicted-taken slot can raise errors, change the
               correct path.                                      stack or history, or reach decode.
S4    medium   An asynchronously asserted reset reaches flops of  Two plain flops follow each synchronizer, so reset  runs core_reset, axi_reset
               the other, running domain at any time, so a        assertion is synchronous in both domains.
               counter can capture half an update.
S5    high     A repair left on the port by a replaced redirect   A repair is offered only after its redirect's       run redirects (case 5)
               is taken as the repair of the replacing one.       transfer, carries the queue index and slot, and a
                                                                  later repair replaces an untaken one.
S6    medium   The history update rule is missing, and with one   One history bit per fetch block, written at the     runs redirects and errors
               bit per branch the ring can wrap within 128        snapshot pointer. The repair gives the pointer
               blocks.                                            plus one and the newest 64 bits.
===== ======== ================================================== ================================================== ======================================

The macro power of finding R11 reads 29.34 mW in the sign-off of the routed
block: the 18 x 1.6 mW that the configuration adds, plus 0.54 mW of
switching on the read-data nets that the macros drive.

3. Findings of the review of the speed-grade plan
=================================================

The plan of the 1.25 GHz speed grade (release 2.0) was reviewed before any
work, by reading only, against the requirements, the locked limits and the
repository. Each finding below held for the plan as first written, and the
plan carries every fix.

===== ======== ================================================== ================================================== ======================================
ID    Severity Failing case                                       Fix                                                Test or run
===== ======== ================================================== ================================================== ======================================
G1    high     The locked bench's model is exact to the cycle, so An RTL change for timing restructures logic within the locked bench passing unchanged
               an extra register for timing shifts an arbitration the present stages and moves logic across a        (function group of the 1.25 GHz
               or a repair by one cycle and fails the bench,      register only where no port changes in any cycle;  configuration, in CI and in the
               although the specification's latency bounds (1,    an extra stage is stopped and reported instead.    release run)
               3, 6 and 3 cycles) would still hold.
G2    medium   The release run renews only one configuration's    Both configurations get SIGNOFF_ARGS, so the       record check of both configurations
               record. Closed at 800 ps, the new database has     release run records both.                          in the release run
               about 28 ps more setup slack at 847 ps than the
               recorded 19.5 ps, past the record's 2% (17 ps), so
               the base grade's run fails its record.
G3    medium   Own rows and keys at 800 ps under the name         Every own row and key at 800 ps names              stage-slack in CI
               pistachio_dru stand in the base grade's            pistachio_dru_1250mhz, CI's stage-slack key        (pistachio_dru_1250mhz:slack:...),
               configuration, where nothing fails under them, so  included.                                          and the base grade's pending check in
               that configuration fails its pending check.                                                           the release run
G4    medium   The period is written in the synthesis floor (805  Each grade's periods stand once, in its grade SDC; the baseline synthesis log (floor
               ps), the reset ports' bound (847 ps) and the SDC   the floor (5% under), the reset bound and both     760 ps), check-sdc on both grades and
               and timing-view checks (847 and 1694 ps), so a     checks derive from it.                             its damaged input with the wrong
               second grade would keep the first grade's figures.                                                    grade's period, check-grades
G5    low      Releases 1.0 and 1.1 fail today's lock when        They are rebuilt each from its own commit, in a    the README's rebuild commands
               rebuilt beside it, since their bench and limits    clean clone with no lock beside it, where the lock (section 2.2)
               differ.                                            check is N/A; their verdicts stand in their
                                                                  release records.
===== ======== ================================================== ================================================== ======================================

4. Findings of the review of the power-recovery plan
====================================================

The plan of release 2.1, which brings the 1.25 GHz grade to 73.9 mW at the
peak workload on the function, outline and pins of release 2.0, was reviewed
by reading, against the requirements and release 2.0. The plan carries every
fix.

===== ======== ================================================== ================================================== ======================================
ID    Severity Failing case                                       Fix                                                Test or run
===== ======== ================================================== ================================================== ======================================
P1    high     A tree resized to a higher slew aim or to mixed    The tree stays SLVT at the 55 ps aim, with its     port-clocks-tree at SS, TT and FF on
               thresholds costs about 10 ps of clock-to-output at insertion capped at 269 ps at SS. Leaves behind    the tree stage (16.5 ps at SS), and
               SS at every launching register, against 7 ps of    the gates take BUFx4f, and each parent net takes   the sign-off's slack and clocks checks
               headroom, and skews the tree at FF, where hold has one macro leaf.                                    at SS and FF in the release run
               6.5 ps.                                                                                               (release-2.1)
P2    high     The locked bench reads data outputs only on        No RTL module changes in release 2.1, so every     the release run's equivalence and
               handshakes and the netlist proof matches registers output keeps its 2.0 value by construction. A      bench checks; a later RTL change
               one to one, so an output that changes while valid  later RTL change needs an outputs-every-cycle      carries its own comparison
               is low passes both, and a new enable fails the     proof or lockstep comparison against 9b239d3.
               proof outright.
P3    medium   A new enable stuck at 1 changes no output, or only No new enable is added. Gates come from the        the mutant group of the release run
               in invalid cycles, so the mutant survives, and the enables already in the RTL.                        (survivors as in release 2.0)
               locked bench cannot get a test for it.
P4    medium   Valid-based gating buys little on a workload that  Gates are judged by the measured enable rates and  runs/power.rst, sections 4 and 7; run
               fills every slot and reads every macro each cycle. group sizes. Merging gates to 24 registers was run power-gates
               An always-on gate adds clock power, and its enable and left out, because it cost setup at the gate
               adds a setup path.                                 enables (+5.4 ps after the ECO stage).
P5    medium   Building the scan enable tree at placement saves   Out of this release. The ECO stage keeps its       electrical check of both grades in the
               no power, since scan_en is constant in the         repair, now with 5% of the slew limit in hand.     release run
               workload, and lifting the case analysis leaves the
               scan enable pins unconstrained in func.
===== ======== ================================================== ================================================== ======================================

5. Findings of the review of the 8-lane derivative plan
=======================================================

The plan of the 8-lane derivative (the RTL of release 2.1 with
``DRU_LANES_8`` on its own outline, floorplan, pins, bumps and grid, under
the limits ``pistachio_dru_8lane`` at the base grade) was reviewed by
reading, against the requirements and release 2.1. The plan carries every
fix. The runs are rows of ``runs/runs.csv`` and are described in
``runs/derivative.rst``.

===== ======== ================================================== ================================================== ======================================
ID    Severity Failing case                                       Fix                                                Test or run
===== ======== ================================================== ================================================== ======================================
D1    high     On a die of about 128 x 153 um there are 9 bumps,  The grid is planned bump by bump: VSS takes the    the load of each bump (specification,
               4 of them VSS. The VSS bump at (67.5, 112.5) feeds wider M8 straps in the north third and the wider   section 11.5, run 8lane-2); the drop
               about a third of the die with about 20 mW at peak, M9 straps, the macros sit low in the west near the of each rail before routing, 1.66% and
               and the 16-lane drop scaled by that current gives  lower VSS bumps, and each rail's drop is measured  1.53% (8lane-2); sign-off's ir, 2.09%
               about 2.6% at peak and 3.2% at 1.25 times peak.    before routing with an aim of 2.2% at peak.        VDD and 1.77% VSS, 2.61% at 1.25
                                                                                                                     times peak (first-pass-8lane)
D2    medium   History, stack, arbiter, redirect output, execute  The outline is fixed from the first 8-lane         synthesis by unit (run synth-8lane-1,
               input and AXI do not scale with the lanes, so 8    synthesis, before any layout.                      ``runs/synthesis.rst`` section 5):
               lanes take about a quarter off, and an outline                                                        38,773 cells, 6,511.6 um2; the
               sized on a third puts the netlist at 67%, over the                                                    outline computation (specification,
               63% ceiling.                                                                                          section 11.3); 62.05% at the
                                                                                                                     floorplan (8lane-2)
D3    medium   Two mutant sets and two layouts through detailed   Every job's thread count is fixed (layout,         the CI length and thread split,
               routing ask for 22 to 30 threads on 15 cores, so   equivalence and simulation 4, the function group   measured on an idle machine
               CI runs far past its 30-minute aim.                7), the two builds run side by side, each one job  (``runs/derivative.rst``, section 7)
                                                                  at a time, and CI is measured before landing.
===== ======== ================================================== ================================================== ======================================

The bump loads of D1 came out lower than the plan's: the VSS bump at
(67.5, 112.5) carries 14.9 mW at peak, and the most loaded bump is the VSS
bump at (22.5, 67.5) with 18.9 mW, which feeds the west half of the macro
block. With VSS favoured on both meshes, VDD is the weaker rail of the first
pass. The synthesis of D2 gave fewer cells than the plan's corrected
estimate of 47,000, mostly in the history ring, the decode output and the
FTQ control (``runs/synthesis.rst``, section 5.3).

6. Findings of the review of the spare-cell plan
================================================

The plan of release 3.1 (spare groups in both builds for later metal-only
changes, every configuration signed off again with the margins of release
3.0, and a hand-off grid script that runs alone) was reviewed by reading,
against the requirements, the plan and release 3.0. The plan carries every
fix. The runs are rows of ``runs/runs.csv`` and are described in
``runs/spares.rst``.

===== ======== ================================================== ================================================== ======================================
ID    Severity Failing case                                       Fix                                                Test or run
===== ======== ================================================== ================================================== ======================================
E1    high     With dont_touch on every spare cell, the spare     The spare clock gate and flops carry no            the clock-tree stage of both builds
               clock gate included, the tree builder must         dont_touch. Clock gates are outside repair's cell  (spares-3.1); check-spares: 65 and 42
               reconnect a clock pin of a dont_touch cell, and    list and the gate drives its flops, so nothing     spare clock gates on the core_clk
               it stops there. The clock-tree stage of both       removes them.                                      tree, 130 and 84 flops on their gated
               builds would stop.                                                                                    clock (checks-3.1)
E2    high     With groups barred from the macro pin channels,    Each inner channel gets one gate-only group per    check-spares' spread item, 19.4 um
               which have rows and hold the macro pins' hold and  tier at mid-height, and the spread rule covers     and 18.9 um; its damaged copy without
               repair buffers, a buffer in the 16-lane channel    channel and port-band cells. The stage fills any   spare_f01 fails at 26.3 um
               between columns 2 and 3 lies at least 29.8 um from spot still out of reach (10 and 11 channel         (checks-3.1)
               a group, and the 20 um spread rule fails in both   groups, 6 and 1 filling groups).
               builds.
E3    medium   The floorplan check counts every plain flop        The two scan items leave out the ``spare_``        check-floorplan of both builds, 62.76%
               outside the reset synchronizers as off the chains  prefix, with the reason in the specification's     and 62.61% with spares; with another
               and wants every clock gate's test enable on        section 4, and the utilization figure adds the     prefix both scan items fail (130
               scan_en, so it fails on the spares, and its        placed spares' area.                               flops, 65 test enables); its damaged
               utilization item reads the DEF before the spares                                                      floorplans still fail (checks-3.1)
               are placed, so it would pass any count.
E4    medium   The 16-lane ECO stage repairs hold to 6 ps on the  The 16-lane build repairs, times and hands off on  sign-off hold +7.0 ps at 1.25 GHz
               layout tool's extraction, which reads up to 1.3 ps the open extractor's SPEF, as the derivative       (slack-3.1); the ten worst hold ends
               optimistic at 16 lanes and 4.6 ps in the           does.                                              in ``runs/spares.rst``, section 3
               derivative. A new layout stopped at that margin
               lands at about 2 to 4.7 ps, under +5 ps.
E5    medium   The hand-off grid script sources the flow's setup  A generated script holds every value and reads     check-grid of both builds: VDD and VSS
               script, loads a stage database and reads its       the floorplan database that the set now carries;   wires, vias and via definitions equal
               straps from the settings file, none of which the   the read-back runs it in an empty folder with a    to the routed database's;
               set carries, so it has never run alone.            bare environment and compares the grid it builds   check-grid-damaged: a script with the
                                                                  with the routed database's.                        first M8 strap 0.1 um narrower fails
E6    medium   A metal-only change can add no cell, so a fix that Every group carries one unloaded tie-high cell.    check-spares' tie-high item; its
               needs a constant 1 (a spare clock gate's enable,                                                      damaged copy without
               an unused input of an AND) finds only tie-low                                                         ``spare_f02_tiehi`` fails
               cells and cannot be made in metal.                                                                    (checks-3.1)
===== ======== ================================================== ================================================== ======================================
