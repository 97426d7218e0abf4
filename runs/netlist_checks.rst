.. ===========================================================================
.. netlist_checks.rst : equivalence, scan shift and four-state reset runs
.. ===========================================================================

=============================================
Equivalence, scan shift and four-state reset
=============================================

1. Runs
=======

Three checks hold the netlists to the RTL and the chains to the scan target.
The equivalence check proves the synthesized netlist and the netlist of the
last layout stage equal to the RTL in functional mode (``make equiv``). The
scan shift simulation loads a pattern through all 16 chains of the stitched
netlist and unloads it (``make scan-sim``). The four-state simulation starts
every flop and macro word unknown, applies both resets for two edges of their
own clocks, and checks every ready and valid output of a domain from the edge
on which it leaves reset (``make xprop-sim``). Each check has a damaged input
that it must reject with exit code 1, which ``scan-sim-damaged`` and
``xprop-sim-damaged`` run. All of them are CI targets.

The checks ran on two builds. The first took the synth-4 netlist (RTL of
c6129b6) and its placed and stitched design. The second was a clean build of
commit 2e1b206 (synth-5) in an empty build folder, through synthesis,
placement and every check, in 3 min 32 s on 4 threads.

2. Results
==========

The results of the clean build of 2e1b206 are listed below. The last stage
is ``10_detail_place``, the placed and stitched design.

====================== ================================================== ======== ========
Check                  Result                                             Verdict  Time
====================== ================================================== ======== ========
equiv-synth            equivalent, 18 macros compared at their pins       PASS     36 s
equiv-final            equivalent, 5,789 tap cells dropped                PASS     42 s
scan-sim               16 chains of 737 or 738, all 11,801 scan flops,    PASS     4 s
                       12,855 bits unloaded and matched
xprop-sim, RTL         3,648 core and 1,115 AXI samples, none unknown     PASS     1 s
xprop-sim, synthesis   3,648 core and 1,115 AXI samples, none unknown     PASS     2 s
====================== ================================================== ======== ========

The synth-4 build gave the same verdicts, with 16 chains of 734 or 735 over
11,745 scan flops, and proofs in 28 s and 30 s. Each proof peaked at 2.2 GB.
The checker's passing line, which names the assumptions of the proof, is
quoted in the tools folder.

The chains of odd length invert and the others do not, as every SDFH stage
inverts and the lockup latches and port buffers do not. Chains 8 to 15 pass
through a lockup latch.

3. Damaged inputs
=================

Each damaged input and the way its check failed in the build of 2e1b206 are
listed below.

=============================================== =========================================================
Damage                                          Failure
=============================================== =========================================================
One flop left out of a chain (its successor     chain 9 measured 736 flops, and the chains held 11,800
takes the flop's own scan input)                of 11,801, with every bit matched (exit 1)
One scan input in mid-chain tied low            chain 9 gave known output after 91 edges, with 700
                                                mismatches in either polarity (exit 1)
RTL copy with the reset of ``redirect_held``    ``redirect_valid`` unknown from 5.252 ns and
removed                                         ``repair_valid`` from 6.946 ns, 22 samples (exit 1)
=============================================== =========================================================

The equivalence rule was also given, once and by hand, a copy of the placed
synth-4 netlist with one AND2x2 in the middle of the netlist changed to an
OR2x2. The checker found registers that differ but no trace to a port, and
ended with no answer (exit 2) after 13 min 50 s. The rule fails on that exit
as on a difference. This run is not a make target, as it is too long for CI.

The bench comparison was given a copy of the bench of d5eb596 without the
repair check of its model (``make bench-compare-damaged``, a CI target).
Each of the 22 damaged runs ended in BENCH PASS, and the comparison found
all 22 transcripts different, the first at the statistics line that counts
repairs (exit 1). Section 7.3 of the verification record of the full RTL
gives the run.

The checks of the routed layout and of the hand-off set were given the
damaged inputs below on the layout of release 1.0. The first six are make
targets that CI runs, the next two are run by ``make signoff``
(``check-views-damaged-release``), and the last two were run once by hand.

=============================================== =========================================================
Damage                                          Failure
=============================================== =========================================================
A core_clk port register on the port net        ``pins without a buffer`` and ``port spread around
                                                mean`` 218.8 ps (``port-clocks-damaged``)
A macro clock pin on the port net               ``pins without a buffer`` and TT slew 97.9 ps
A leaf's 24 clock pins given an ideal latency   ``pins with ideal latency`` 24
A leaf buffer swapped to BUFx2                  TT clock-pin slew 83.5 ps against 60 ps
A misspelt port in the hand-off SDC             ``port 'redirect_vaild' not found`` (``check-sdc-damaged``)
Hand-off netlist with a filler cell, abstract   each rejected (``check-views-damaged``); the feed
without ``redirect_valid``, feed points short   points fail with 17 of the 18 routed points of window
of one VDD point                                (0, 0)
Hand-off GDS with ``lane_target[25]`` of lane 0 the flop at (70.038, 156.330) FS against (69.768,
(SDFHx1) moved 0.27 um east                     156.330) FS in the DEF, 1 of 148,690 components
SS timing model with the clock-to-output tables ``redirect_valid`` late 816.2 ps against 543.5 ps flat,
of ``redirect_valid`` scaled by 1.5             early 616.9 ps against 411.5 ps
Routed log with a setup slack of -5.0 ps        ``stage-slack`` fails, as no pending row lists it
Routed DEF with every cell renamed to SLVT      ``check-routed`` fails on an SLVT share of 100%
=============================================== =========================================================

The feed-point check at first only reported a window with fewer committed
points than the routed straps hold. The committed points of commit 7543c65,
which fed 6 of the 10 points of window (1, 3), passed it, so a short window
now fails.

The GDS check at first read only the top cell, the outline and the empty
macro cells, and passed the GDS with the moved flop. It now also holds every
component of the hand-off DEF to its DEF location and orientation, with the
cell sizes taken from the kit's LEFs, in 6 s against 3 s before. The timing
models are damaged at SS only, on ``redirect_valid``, which is one of the
eight ports that the comparison measures. A scale of 1.05 also fails, by
27.8 ps late against a limit of 16.3 ps.

The checks and scripts written for the 8-lane derivative were given the
damaged inputs below, once each and by hand, on the derivative's database of
run 8lane-2 (commits 2569bb2 to a008f48). The scan, reset and port-clock
checks take their damaged copies at 8 lanes in CI too (``make LANES=8``).

=============================================== =========================================================
Damage                                          Failure
=============================================== =========================================================
Power report of the global-routed stage cut to  ``scripts/bump_loads.py``: ``placed cell _39532_
its first 1,000 rows                            (INVx2_ASAP7_75t_R) has no row`` (exit 1)
Guide file without routes                       ``scripts/congestion_map.py``: no guides on M2 to M7
                                                (exit 1)
Settings without the region of ``enq0_*``       pin plan: ``port enq0_meta0[0] is in no region`` (exit 1)
Bump feed point file without points             ir-report: ``no feed points of VDD`` (exit 1)
RTL with a line appended to ``rtl/dru_pkg.sv``  bench-compare: ``the RTL is not that of release 2.1``
(in a scratch clone)                            (exit 1)
=============================================== =========================================================

The checks added for the derivative's closure and hand-off were given the
damaged inputs below, on its database of run 8lane-3 (commits 67024c6 to
975cd7f). The SDC, view and crossing copies are made again by CI at 8 lanes
(``check-sdc-damaged``, ``check-views-damaged``, ``check-crossings``), the
GDS and timing-model copies by ``make LANES=8 signoff``, and the others were
run once by hand.

=============================================== =========================================================
Damage                                          Failure
=============================================== =========================================================
Release 2.1 bench copy with one byte changed in bench-compare: ``the copy of the release 2.1 bench
``dru_ref_model.sv``                            differs from its checksums`` (exit 2 from make)
Derivative's func SDC with core_clk at 800 ps   ``core_clk has a period of 800.000000, not 847``
Derivative's func SDC with a misspelt port      ``port 'redirect_vaild' not found``
Derivative's netlist with a filler cell,        each rejected (``check-views-damaged`` at 8 lanes)
abstract without ``redirect_valid``, its feed
points without one VDD point
Derivative's GDS with one lane flop moved       ``lane_target[44]`` of lane 0 at (60.642, 122.040) FN
0.27 um east                                    against (60.372, 122.040) FN in the DEF
Derivative's SS model with ``redirect_valid``   ``redirect_valid late 848.9 565.6 283.3 FAIL``
clock-to-output scaled by 1.5
Func SDC with axi_clk 60 ps late at its source  ``axi_clk to core_clk setup slack -23.2 ps`` at SS, under
                                                +15 ps (``check-crossings``)
Feed points without one VDD point, read by      ``VDD bumps feed 71.60 mA of the rail's 74.43 mA``
``scripts/bump_currents.py``                    (exit 1)
Routed DEF with one hold cell renamed           ``scripts/cell_origins.py``: ``1 added cells match no
``mystery11180``                                rule`` (exit 1)
=============================================== =========================================================

The hand-off grid script and the derivative's drop-in comparison were given
the damaged inputs below, on the release 3.0 build of both sizes. The
narrower strap and the moved pin are made again by CI in both builds
(``check-grid-damaged``, ``check-dropin``), and the others were run once by
hand.

=============================================== =========================================================
Damage                                          Failure
=============================================== =========================================================
Grid script with the first M8 strap 0.1 um      ``VDD M8: 21 shapes only in the built grid`` at 16 lanes,
narrower                                        12 at 8 lanes, and the vias on M7 to M9 (exit 1)
The flow's ``power_grid.tcl`` as the set's      ``couldn't read file "./setup.tcl"`` in the empty folder
grid script, as release 3.0 shipped it          (``check-grid``, exit 1)
The grid stage's database as the floorplan      ``already holds VDD or VSS shapes`` (``check-grid``)
Grid script without its M8 lines                ``has no M8 strap to narrow`` (``check-grid-damaged``)
Derivative's abstract with ``redirect_valid``   ``1 of 2008 pins changed redirect_valid FAIL``
moved north by 0.144 um                         (``check-dropin`` at 8 lanes)
Derivative's abstract and bump map against      the size, 1,342 pins removed, 2,008 changed and the bump
release 1.1's digest                            map (exit 1)
=============================================== =========================================================

The scan order stage, the routed chain items of ``check-routed`` and the
scan link report were given the damaged inputs below, once each and by
hand, on the derivative's databases of runs scan-links-3.1 and
scan-order-leaf-3.1 (``runs/scan_order.rst``).

=============================================== =========================================================
Damage                                          Failure
=============================================== =========================================================
Leaf-ordered routed DEF against the placement   ``routed scan chains in the listed order`` 0 of 16
listing                                         (``scripts/check_floorplan.py``, exit 1)
Leaf-ordered routed DEF with one SI pin cut off all four routed chain items, 15 of 16 chains complete
                                                and 350 flops off the chains (exit 1)
Settings with ``set scan_order leaves``         ``Scan order: unknown order 'leaves'`` (exit 1)
Chain listing with a flop moved to another      ``Scan order: chain 0 differs from`` the listing (exit 1)
chain
Copy of ``flow/scan_order.tcl`` with two        ``chain 0 is not linked in the planned order``
relinks swapped                                 (exit 1)
Chain listing with two flops swapped, read by   three links driven from other flops than listed and
``make scan-links``                             ``3 links differ from the listing`` (exit 1)
=============================================== =========================================================

4. Cause and fix
================

The first equivalence run failed (exit 1) after 213 s, with the read address
of one FTQ macro (``u_ftq.u_b0_u_startpc``) differing 18 cycles in. Its reference had
been written while the RTL of the work tree was being changed for timing,
and the netlist came from the committed RTL. With the reference written from
the committed RTL, the same netlist passed in 33 s. In the make rules the
reference and the netlist are both rebuilt from the RTL files whose contents
the stamps hold, so they cannot drift apart there.

A first damaged RTL, with the reset of the AXI read response removed, passed
the RTL run. Before the synchronizer first asserts the domain reset, the
reset is unknown, and the RTL's ``if`` takes its else branch, which clears
the register because ``s_axi_rready`` is high. The damaged input was moved to
``redirect_held``, which holds its value when idle. The synthesized netlist
run does not have this optimism.

5. Not checked
==============

- Only shift is simulated. Capture, and hold in shift with real delays, are
  left to static timing in the shift mode. With both clock ports on one
  clock and cells without delay, the lockup latches' margin is not tested.
- The proofs hold ``scan_en`` at 0, take no account of glitches or
  crossings, let an x of the reference take either value, and take library
  clock gates as enables. The scan path is covered by the shift simulation
  alone.
- LVT and SLVT cells are simulated with the models of their RVT twins, the
  only Verilog models in the kit.
- The four-state run drives one short directed sequence (enqueues, fetches
  with a decode redirect, an execute redirect, a commit and three AXI
  accesses) and checks control outputs only. It runs on the 16-lane build,
  on RTL and the synthesized netlist, not on the placed netlist.
- The netlist of the last stage is the placed one until routing joins the
  checked flow.
- The GDS check compares the placement of every component with the DEF, but
  not the routing, nor the cells' layouts with the kit's GDS. A wire moved
  0.3 um in a copy of the GDS passed it.
