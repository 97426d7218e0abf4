.. ===========================================================================
.. integration.rst : what the chip must provide around the block
.. ===========================================================================

===============================
Pistachio-DRU integration notes
===============================

Pistachio-DRU is delivered as one hard ASAP7 block, ``pistachio_dru``, with
an outline of 140.022 x 167.940 um and its origin at the lower left corner.
It has 3,350 signal pins on its four edges, no supply pins, and is fed by 12
bumps on its own M9 grid. Signals use M1 to M7, and a third of the M7 tracks
over the block is left to the chip. The interface datasheet
(``doc/interface.rst``) remains the reference for ports, registers and
protocol, and is not repeated here.

The block comes in two speed grades from one layout: 1.25 GHz
(``core_clk`` 800 ps, ``axi_clk`` 1,600 ps) and the base grade of 1.18 GHz
(847 ps and 1,694 ps). The layout, abstract, netlist and parasitics are the
same for both; each grade has its own SDCs, timing models and IR result,
named ``pistachio_dru_1250mhz_*`` and ``pistachio_dru_1180mhz_*``. The chip
takes the files of the grade at which it runs the block, and the abstract
and bump map equal those of releases 1.1 and 2.0, so its floorplan takes
either grade as a drop-in (sections 1.2 to 1.4).

Figures that name release 3.2 come from its release run (commit 966b354,
run release-3.2, ``runs/release.rst``, section 1), which built the
databases, the hand-off sets and their read-back from a clean clone. Unless
a figure names another run, the others come from the release run of
release 2.1 (commit b38742c, run release-2.1).
Every figure that rests on the
register-file macros, whose view is abstract and typical only, is an
estimate. This covers macro paths, power and IR drop.

1. Hand-off set
===============

``make handoff`` builds the set below (sizes of release 3.2) into
``build/handoff/`` from a clean checkout, reads every view back, and then
writes ``manifest.csv`` with the size and SHA-256 of each file. ``make
views`` builds the files without the read-back. GRADE stands for
``1250mhz`` (1.25 GHz) or ``1180mhz`` (1.18 GHz); the models and SDCs of the
two grades differ in their library names and clock periods.

===================================== ========= ===================================================
File                                  Size      Content
===================================== ========= ===================================================
``pistachio_dru.odb``                 180.1 MB  database of the finished stage, behind the
                                                post-route ECO, in the router's own format
``pistachio_dru.def``                 102.1 MB  the same layout as DEF, for tools that cannot
                                                read that database
``pistachio_dru.gds``                 120.7 MB  merged layout, with the 18 register-file macros
                                                as empty cells at their placements
``pistachio_dru.lef``                 0.54 MB   abstract with pins on their edges and layers,
                                                M1 to M6, M8 and M9 blocked, M7 in stripes;
                                                equal to that of releases 1.1 and 2.0
``pistachio_dru.v``                   10.1 MB   routed netlist without taps, fillers and decaps
                                                (79,797 instances)
``pistachio_dru_GRADE_ss.lib``        8.9 MB    timing model at SS, 0.63 V, 100 C
``pistachio_dru_GRADE_tt.lib``        9.1 MB    timing model at TT, 0.70 V, 25 C
``pistachio_dru_GRADE_ff.lib``        9.2 MB    timing model at FF, 0.77 V, 0 C
``pistachio_dru.spef``                163.2 MB  routed extraction, one file for every corner
``pistachio_dru_GRADE_func.sdc``      1.5 MB    functional constraints of the grade, every value
                                                resolved
``pistachio_dru_GRADE_shift.sdc``     1.5 MB    scan shift constraints, every value resolved
                                                (the grade sets only the reset bound)
``pistachio_dru_bumps.csv``           803 B     net, centre and window of every bump
``grid/power_grid.tcl``               5.6 kB    script that builds the grid of section 3.1 on
                                                the floorplan below (section 3.4)
``grid/pistachio_dru_floorplan.odb``  35.9 MB   floorplan without the grid: rows, pins, macros
                                                and tap cells, in the router's own format
``grid/bump_map.py``                  4.2 kB    script that writes the bump map and feed points
``pistachio_dru_GRADE_ir.csv``        410 B     IR drop per rail at peak and 1.25 x peak of the
                                                grade, with the worst point (estimate)
``ir_drop_125_GRADE.png``             68-71 kB  drop map at 1.25 x peak of the grade (estimate)
``manifest.csv``                                file, size in bytes and SHA-256 of each file above
===================================== ========= ===================================================

ASAP7 has one set of extraction rules, so the single SPEF serves every corner
and no copies under corner names are delivered. Since release 3.1 the SPEF
is that of ``flow/extract.tcl``, the extraction that sign-off makes, on the
finished database (release 2.1's set carried the layout tool's own). Its
unannotated drivers are outputs that load nothing, such as unread macro
read data, adder carries and the outputs of the spare gates.

The IR files of a grade are drawn from the voltage files of a sign-off
output folder of that grade's configuration, which the make variable
``IR_RUN_DIR_GRADE`` names. It defaults to ``build/signoff/ir_GRADE``, which
a standalone ``make handoff`` fills with a run of the sign-off's ir check
alone (``signoff run signoff/pistachio_dru_1250mhz.toml --only ir`` and
``signoff run signoff/pistachio_dru.toml --only ir``). After a whole
sign-off, ``make signoff`` names each grade's whole run
(``build/signoff/GRADE``), so that no second IR run is needed.

1.1 Read-back
-------------

Each view is read back in a fresh session, as listed below. The targets
marked for CI run there after ``route``; the others run in ``make handoff``
and ``make signoff``.

====================== =================================================== ====
Target                 Result                                              CI
====================== =================================================== ====
``check-dropin``       the abstract's SIZE and all 3,350 PIN sections and  yes
                       the bump map equal those of release 1.1
                       (``runs/abstract_1.1.digest``); a copy with
                       ``redirect_valid`` moved 0.144 um fails
``check-abstract``     3,350 signal pins, each on a track of an allowed    yes
                       layer of its edge, no supply pin, M1 to M6 and M8
                       to M9 blocked over the whole die, 729 of 2,188 M7
                       tracks free
``check-netlist``      79,797 instances, no tap, filler or decap           yes
``check-gds``          one top cell of the abstract's outline, 18 empty    no
                       macro instances, all 149,283 DEF components at
                       their DEF location and orientation
``check-timing-views`` every model of both grades against the flat         no
                       netlist and SPEF at its corner and grade, section 7
``check-sdc``          each SDC of both grades read on the netlist and     yes
                       SPEF at SS without a message, its clocks at the
                       grade's periods; func setup +17.0 ps (1.25 GHz)
                       and +38.2 ps (1.18 GHz), hold +13.4 ps; shift
                       setup +777.9 and +824.9 ps, hold +30.0 ps
``check-sdc-damaged``  a copy with ``redirect_valid`` misspelt fails on    yes
                       ``port 'redirect_vaild' not found``, and the
                       1.18 GHz SDC read against the 1.25 GHz periods
                       fails on the core_clk period
``check-bumps``        all 146 feed points that sign-off uses lie on       yes
                       routed M9 straps inside their windows, and each
                       window uses every point its straps hold
``check-grid``         the grid script, run alone on the floorplan         yes
                       database, builds VDD and VSS wires, vias and via
                       definitions equal to those of the set's database
                       (section 3.4)
``check-grid-damaged`` a copy of the grid script with the first M8 strap   yes
                       0.1 um narrower fails
``check-views-``       a netlist with a filler, an abstract without        yes
``damaged``            ``redirect_valid`` and feed points short of one
                       point are each rejected
``check-views-``       a GDS with one flop moved 0.27 um and a 1.25 GHz    no
``damaged-release``    SS model with the clock-to-output of
                       ``redirect_valid`` scaled by 1.5 are each rejected
``check-crossings``    the crossings of both grades at SS, TT and FF:      yes
                       every setup figure and every hold figure at FF
                       at least +15 ps, and every figure within the
                       window of section 4.1; a copy of the func SDC
                       with ``axi_clk`` 60 ps late and a lead 40 ps
                       wider than published each fail
====================== =================================================== ====

The figures are those of the release run of release 3.2. The SDC read-back
fails on any warning or error of ``read_sdc``, so a name that matches
nothing fails it. Its setup figures are those of the netlist
and SPEF timed alone; sign-off's own figures are in ``runs/release.rst``.


1.2 Release 3.2 against release 3.1
-----------------------------------

Release 3.2 mends two faults of the RTL at both lane counts and is a new
layout of both builds (``runs/release.rst``, section 1). An execute
redirect at the position of a held decode redirect now replaces it, in the
held redirect's transfer cycle too (interface datasheet, sections 4.1 and
5.2), and ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the fall of
``axi_rst_n`` (section 6 there). Registers (ID bits 15:8 read 0x02),
outline, pins, pin order, bump maps and grids are those of release 3.1, so
either build is a drop-in for its 3.1 set. For the chip:

=============================== ==============================================
Files                           Against release 3.1
=============================== ==============================================
abstract LEF, bump map, grid    equal, byte for byte
script
database, DEF, GDS, netlist,    a new layout of a new netlist with the same
SPEF                            spare groups
timing models                   written again; insertion delays in sections
                                4.1 and 10.5. The fall of ``s_axi_bvalid``
                                and ``s_axi_rvalid`` behind a fall of
                                ``axi_rst_n`` runs through an asynchronous
                                set arc and has no arc in the models (about
                                0.23 ns at SS, not timed)
SDCs                            the same constraints
clock window (sections 4.1 and  16 lanes: axi_clk may lead core_clk by 49 ps
10.5)                           (34 ps published before, which the 3.1 views
                                did not meet: +28.6 ps hold at FF) and lag it
                                by 25 ps at 1.25 GHz (24 ps) and 72 ps at
                                1.18 GHz (71 ps); derivative: 44 ps and 50 ps
                                (37 ps and 36 ps). A chip built to the former
                                window meets the new one.
=============================== ==============================================

1.3 Release 2.1 against release 2.0
-----------------------------------

Release 2.1 is a new layout of the same netlist as release 2.0, with its
power recovered at 1.25 GHz by changes to the clock tree and to hold repair
(``runs/power.rst``). Function, registers (ID bits 15:8 read 0x02), outline,
pins, pin order and bump map are those of release 2.0. For the chip, power
and IR drop are lower, and the timing models and clock windows move by a
few picoseconds, as listed below.

=============================== ==============================================
Files                           Against release 2.0
=============================== ==============================================
abstract LEF, bump map, grid    equal, byte for byte
scripts
database, DEF, GDS, netlist,    a new layout: 77,763 instances in the netlist
SPEF                            against 79,733, on the same placement of
                                macros, pins and grid
SDCs                            the same constraints; the port budgets name
                                another reference register, the one at the
                                new tree's mean arrival
timing models                   written again: at SS the clock-to-output of
                                ``redirect_valid`` is 515.9 ps against 559.2
                                ps, and the core_clk insertion reaches 257 ps
                                against 281 ps (section 4.1)
power at the peak workload      73.17 mW against 78.85 mW at 1.25 GHz, 69.02
                                mW against 74.38 mW at 1.18 GHz
IR table and map                1.937% against 2.143% at peak at 1.25 GHz
                                (section 3.3)
clock window (section 4.1)      axi_clk may lead core_clk by 34 ps, against
                                49 ps, and lag it by 24 ps, against 20 ps,
                                at 1.25 GHz
=============================== ==============================================

1.4 Release 2.0 against release 1.1
-----------------------------------

Release 2.0 is a new layout of the revision 2 RTL, closed at 1.25 GHz on the
outline, pins, pin order and bump map of release 1.1, with the registers of
release 1.1 (ID bits 15:8 read 0x02 in both). The files compare with the 1.1
set as listed below.

=============================== ==============================================
Files                           Against release 1.1
=============================== ==============================================
abstract LEF                    SIZE and every PIN section equal; the file is
                                equal byte for byte (SHA-256 821913b5...)
bump map, grid scripts          equal, byte for byte
database, DEF, GDS, netlist,    a new layout: 79,733 instances in the
SPEF                            netlist against 78,755, on the same macro
                                placement and grid
SDCs                            one set for each grade: the 1.18 GHz set has
                                the periods of release 1.1, the 1.25 GHz set
                                800 and 1,600 ps and a reset bound of 800 ps
timing models                   one set for each grade, written again from
                                the new layout; at SS the clock-to-output of
                                ``redirect_valid`` is 559.2 ps against 544.1
                                ps, and the core_clk insertion reaches 281
                                ps against 253 ps (section 4.1)
IR table and map                one for each grade, at that grade's peak
                                power (section 3.3)
=============================== ==============================================

Software tells releases 1.1, 2.0 and 2.1 apart from 1.0 by ID bits 15:8 (0x02
against 0x01); the grade is not visible in the registers.

2. Physical interface
=====================

2.1 Placement
-------------

Every pin lies on a track of the ASAP7 platform's grid, counted from the
block's origin, which ``check-abstract`` confirms. The block must be placed in R0, because the outline is no
whole number of track pitches and any mirror takes the M4 and M6 pins or the
M7 reservation off the chip's tracks. For a chip that uses the platform's
track offsets, the origin must lie on a multiple of 0.576 um in x (the least
common multiple of the M3, M5 and M7 pitches) and of 0.192 um in y (M4 and
M6). The bump windows of section 3.2 must also land on the chip's bump grid.

2.2 Pins
--------

The pins are listed below by edge and layer. Every bus lies whole on one
layer. Pin shapes are 0.018 x 0.037 um on M3, 0.084 x 0.024 um on M4,
0.024 x 0.084 um on M5 and 0.069 x 0.032 um on M6, each touching its edge.

====== ====== ===== ===========================================================
Edge   Layer  Pins  Buses (single bits aside)
====== ====== ===== ===========================================================
West   M4     762   enq0_startpc, enq0_snap, enq0_meta0, enq1_startpc,
                    enq1_target, update0_startpc, update0_target, update1_snap,
                    update1_meta0, repair_hist_bits, redirect_target,
                    repair_stack_top, redirect_qidx, update1_qidx,
                    update1_exit_slot
West   M6     801   enq0_target, enq0_meta1, enq1_snap, enq1_meta0, enq1_meta1,
                    update0_snap, update0_meta0, update0_meta1, update1_startpc,
                    update1_target, update1_meta1, repair_pred_target,
                    repair_hist_ptr, repair_qidx, update0_qidx,
                    repair_stack_ptr, redirect_slot, redirect_source,
                    repair_slot, update0_exit_slot
East   M4     575   decode0_instr, decode1_instr, decode0_pc, decode0_qidx,
                    decode_flush_qidx
East   M6     79    decode1_pc, decode0_mask, decode1_mask, decode1_qidx,
                    decode_flush_slot
North  M3     656   fetch0_instr, fetch1_instr, fetch0_pc, fetch1_pc,
                    fetch1_pred_target
North  M5     72    fetch0_pred_target, fetch0_qidx, fetch1_qidx,
                    fetch0_pred_slot, fetch1_pred_slot
South  M3     290   exec0_target to exec3_target, scan_in, scan_out,
                    s_axi_awaddr, s_axi_araddr, commit_qidx, exec2_qidx,
                    exec3_qidx, exec0_kind, exec2_kind, exec3_kind
South  M5     115   s_axi_wdata, s_axi_rdata, s_axi_wstrb, exec0_qidx,
                    exec1_qidx, exec0_slot to exec3_slot, exec1_kind,
                    s_axi_bresp, s_axi_rresp
====== ====== ===== ===========================================================

The interfaces occupy the stretches of each edge listed below, as pin
centres measured from the south end of the side edges and from the west end
of the north and south edges.

====== ================================================================
Edge   Interfaces and their stretch in um
====== ================================================================
West   repair 8.7 to 21.4, redirect 21.5 to 28.0, update1 37.0 to 63.2,
       update0 63.3 to 98.3, enq1 98.4 to 132.1, enq0 132.2 to 150.5
East   decode_flush 4.3 to 5.0, decode1 61.0 to 85.5, decode0 85.5 to
       126.5
North  fetch0 47.7 to 70.0, fetch1 74.9 to 116.8
South  exec0 17.1 to 23.1, exec1 29.2 to 44.3, exec2 52.3 to 65.5, exec3
       65.5 to 86.6, commit 86.7 to 87.6, core_clk and core_rst_n 90.0
       to 90.1, scan 90.7 to 93.8, axi_clk and axi_rst_n 101.8 to 102.4,
       s_axi 102.5 to 119.4
====== ================================================================

2.3 M7 reservation
------------------

M7 is vertical with a 0.064 um pitch, and its tracks lie at x = 0.016 +
0.064 k um from the block's origin, 2,188 tracks in all. The block keeps 64
tracks of every 96 (6.144 um) and leaves 32 to the chip, over the full
height of the die. The first reserved stripe holds the tracks at x = 3.280
to 5.264 um, and the stripes repeat every 6.144 um. The last stripe, at
x = 138.448 to 139.984 um, holds 25 tracks, so 729 tracks (33.3%) are the
chip's. The phase of the pattern was chosen at the floorplan so that the
part periods at the two edges keep the share at a third.

The abstract blocks each kept band from the wire edge of its first track to
that of its last, and its M7 obstruction carries ``DESIGNRULEWIDTH 0.032``.
The chip can therefore route every reserved track at minimum width and
spacing. The block's own M7 straps sit in every second kept band, 0.770 um
clear of the reserved tracks. M6 and M8 are blocked over the whole die, so a
chip wire on M7 must cross the block from edge to edge and change layer
outside it.

2.4 M8 and M9
-------------

M8 and M9 carry the block's grid and nothing else, and the abstract blocks
both over the whole die. The bumps land on the block's own M9 inside the
windows of section 3.2, which is the only supply connection. The block
therefore has no supply pins, and the chip must not route signals or its
own grid over it on M8 and M9.

3. Power
========

3.1 Grid
--------

The block has one supply pair, VDD and VSS, at 0.70 V (TT). The grid is
built by ``flow/power_grid.tcl`` at the power grid stage and is listed
below. Positions are strap centres from the block's origin. The M8 and M9
straps are set in the build's settings (``flow/settings_16lane.tcl``) and
are written out in the hand-off's grid script, which builds this grid
without the flow (section 3.4).

===== ========== ========= ========= ========= ================================
Layer Direction  Width um  Pitch um  Set by    Positions
===== ========== ========= ========= ========= ================================
M1    horizontal 0.018     0.270     rails     on every cell row
M2    horizontal 0.018     0.270     rails     over the M1 rails
M5    vertical   0.120     5.400     straps    VSS 1.380, VDD 1.572, then every
                                               5.400
M6    horizontal 0.288     5.400     straps    VSS 1.593, VDD 1.977, then every
                                               5.400
M7    vertical   0.544     12.288    straps    VSS 6.322, VDD 8.366, then every
                                               12.288 (11 pairs)
M8    horizontal 1.600     8.000     mesh      VSS 2.080, VDD 6.080, then every
                                               8.000
M9    vertical   1.600     8.000     mesh      VSS 2.080, VDD 6.080, then every
                                               8.000
===== ========== ========= ========= ========= ================================

The M7 pitch is twice the reservation period, so each pair fits one kept
band. Each macro's supply bars on M4 are reached by four M5 strap pairs of
0.120 um at a 1.920 um pitch over the macro, inside a 1.0 um halo. The vias
from M6 to M7 and from M7 to M8 use a cut pitch of 0.078 um and those from M8
to M9 one of 0.114 um, as the cut spacing rules of V6 to V8 require.

3.2 Bumps
---------

The bumps form a checkerboard on a 45 um pitch with centres at (22.5 + 45 i,
22.5 + 45 j) um from the block's origin, VDD where i + j is even. Each bump
has a 20 um square landing window on M9. ``scripts/bump_map.py`` writes the
map below from the routed DEF, and with it the M9 feed points that sign-off
uses. All positions are in um from the block's origin.

=== === ===== ========= ========= ================ ================ ===========
i   j   Net   Centre x  Centre y  Window x         Window y         Feed points
=== === ===== ========= ========= ================ ================ ===========
0   0   VDD   22.5      22.5      12.5 to 32.5     12.5 to 32.5     18
0   1   VSS   22.5      67.5      12.5 to 32.5     57.5 to 77.5     12
0   2   VDD   22.5      112.5     12.5 to 32.5     102.5 to 122.5   18
0   3   VSS   22.5      157.5     12.5 to 32.5     147.5 to 167.5   8
1   0   VSS   67.5      22.5      57.5 to 77.5     12.5 to 32.5     12
1   1   VDD   67.5      67.5      57.5 to 77.5     57.5 to 77.5     12
1   2   VSS   67.5      112.5     57.5 to 77.5     102.5 to 122.5   12
1   3   VDD   67.5      157.5     57.5 to 77.5     147.5 to 167.5   10
2   0   VDD   112.5     22.5      102.5 to 122.5   12.5 to 32.5     12
2   1   VSS   112.5     67.5      102.5 to 122.5   57.5 to 77.5     12
2   2   VDD   112.5     112.5     102.5 to 122.5   102.5 to 122.5   12
2   3   VSS   112.5     157.5     102.5 to 122.5   147.5 to 167.5   8
=== === ===== ========= ========= ================ ================ ===========

The feed points are points on the M9 straps of the bump's own net inside its
window, about 3.3 um apart. They stand for the bump in the sign-off's IR
run, and ``check-bumps`` confirms that every point of the committed set
(``signoff/pistachio_dru.bumps.toml``) lies on a routed strap of its
window.

3.3 IR drop
-----------

The limit is a static drop of 3% per rail at 1.25 times the peak power of
the grade at which the chip runs the block. This 3% is the block's own
share, and the chip's drop from its bumps and package adds to it. The grid
is a linear resistive network with fixed load currents, so the drop scales
exactly with the current. The figures at 1.25 x peak are therefore the
sign-off's IR run of the grade's configuration (``--only ir``, the default
input of ``make handoff``) scaled by 1.25. The peak workload runs at the
grade's clock, and each macro draws the configuration's figure (1.7 mW at
1.25 GHz, 1.6 mW at 1.18 GHz); the power by group is in
``runs/release.rst``, section 4.1. Every figure in the table below is an
estimate, from the release run of release 3.2.

======== ===== ===================== ===================== =========================================
Grade    Rail  Drop at peak          Drop at 1.25 x peak   Worst point (um)
======== ===== ===================== ===================== =========================================
1.25 GHz VDD   12.90 mV (1.843%)     16.12 mV (2.303%)     (9.612, 67.770), the macro clock leaf
                                                           ``clkbuf_macro_10_core_clk`` on M1
1.25 GHz VSS   13.91 mV (1.987%)     17.39 mV (2.484%)     (9.612, 98.820), the macro clock leaf
                                                           ``clkbuf_macro_2_core_clk`` on M1
1.18 GHz VDD   12.17 mV (1.739%)     15.21 mV (2.173%)     the same point as at 1.25 GHz
1.18 GHz VSS   13.13 mV (1.875%)     16.41 mV (2.344%)     the same point as at 1.25 GHz
======== ===== ===================== ===================== =========================================

.. image:: ../runs/ir_drop_125_1250mhz.png
   :width: 640
   :alt: drop maps of VDD and VSS at 1.25 times peak power at 1.25 GHz

The picture shows the worst drop of the rail pins in each 1 um square at
1.25 x peak at 1.25 GHz, an estimate, with the bump windows of the rail
outlined and the worst point in red. The macros have no rail pins and are
left blank. The map of the base grade, ``ir_drop_125_1180mhz.png``, has the
same shape at about 94% of the drop.

3.4 Grid script
---------------

The chip can build the grid of section 3.1 again, without the flow, from
two files of the hand-off set. ``grid/power_grid.tcl`` is written by
``scripts/grid_script.py`` from the flow's grid stage
(``flow/power_grid.tcl``) and the build's settings, and its head names both
inputs with their SHA-256. The M8 and M9 straps of the settings are written
out as ``add_pdn_stripe`` commands, and every other command is that of the
flow. ``grid/pistachio_dru_floorplan.odb`` is the database of the taps
stage, with the technology, the masters, the rows, pins, macros and tap
cells, and no grid. The script reads no other file and no environment
variable.

The database is in the router's own format, like ``pistachio_dru.odb``, so
the script is run in the router that wrote it (``tools/README.rst`` gives
its version). An OpenROAD build with an older database schema rejects the
file (``incompatible database schema revision 0.139 > 0.129``). The router
takes no arguments after its script, so the floorplan is opened with
``-db``, in the folder that holds both files::

   ROUTER -exit -db pistachio_dru_floorplan.odb power_grid.tcl

The files of the run are listed below.

================================= ======= ==================================================
File                              Use     Content
================================= ======= ==================================================
``power_grid.tcl``                script  supply connections, M7 rule, straps of M1 to M9,
                                          macro grids and via cut pitches
``pistachio_dru_floorplan.odb``   input   floorplan of the taps stage, without a grid
``pistachio_dru_grid.odb``        output  the floorplan with the grid and every cell's
                                          supply pins on VDD and VSS, written into the
                                          working folder
================================= ======= ==================================================

In an interactive session, ``set argv {FLOORPLAN GRID}`` followed by
``source power_grid.tcl`` reads and writes the files named instead. The run
prints the pitch of the M7 pairs and their clearance (12.288 um and 0.770
um) and ends with ``Power grid: wrote pistachio_dru_grid.odb``.

The M7 straps are the only ones whose positions are not written in. The
script places them from the M7 obstructions of the database, one pair in
every second kept band of section 2.3, so they follow the reservation of
the floorplan that it reads.

``check-grid`` runs the script this way in an empty temporary folder, with
PATH as its only environment variable and HOME empty, and compares the VDD
and VSS wires, vias and via definitions that it builds with those of
``pistachio_dru.odb``. The counts of both builds are listed below, each
equal to the finished database of release 3.0 shape for shape.

============ ========= ========= ========= =========
Build        VDD wires VSS wires VDD vias  VSS vias
============ ========= ========= ========= =========
16 lanes     8,647     8,693     22,073    22,598
8 lanes      6,780     6,758     16,292    16,604
============ ========= ========= ========= =========

The wires include the M1 and M2 rails and an M3 patch at each via stack
from M2 to M5. Written out as DEF after a run, the script's result equals
the flow's ``5_power_grid.def`` byte for byte in both builds (SHA-256
6f7eb765 at 16 lanes and f415f882 at 8 lanes).

4. Clocks
=========

4.1 Clock ports
---------------

The clocks are listed below by mode and grade. The block has no clock
divider, no clock multiplexer and no test mode pin. ``axi_clk`` enters on
its own port in both modes, and the chip makes it from ``core_clk``.

======== ================================ ================================================
Mode     core_clk                         axi_clk
======== ================================ ================================================
func     800 ps (1.25 GHz) or 847 ps      1,600 or 1,694 ps, core_clk divided by two,
         (1.18 GHz)                       rising with every other core_clk rise
shift    10 ns (100 MHz), either grade    10 ns, the same shift clock, rising with
                                          core_clk
======== ================================ ================================================

Both SDCs of a grade create the two clocks at their ports with their first
rise at 0 and time every path between them, so the block assumes the two
port edges to be aligned. The worst register-to-register crossings of
release 3.2, from ``scripts/clock_crossings.tcl`` on the hand-off netlist
and SPEF with each grade's functional SDC, are listed below.

=========================== ============== ============== ============== ==============
Crossing                    Hold at FF     Setup at SS,   Setup at SS,   Hold at SS
                                           1.25 GHz       1.18 GHz
=========================== ============== ============== ============== ==============
axi_clk to core_clk         49.9 ps        25.4 ps        72.4 ps        129.8 ps
core_clk to axi_clk         82.1 ps        61.0 ps        108.0 ps       132.1 ps
=========================== ============== ============== ============== ==============

A rising edge of ``axi_clk`` at its pin must therefore arrive no more than
49 ps before the coincident ``core_clk`` edge, and no more than 25 ps after
it at 1.25 GHz (72 ps at 1.18 GHz), with the block's uncertainty (8 ps
hold, 25 ps setup) already counted. The early side is bound by the hold
from the AXI reset register ``u_axi_reset.rst`` into a lane's error
register, the late side by the setup from an error enable of CTRL into a
lane. ``make check-crossings`` fails the read-back when the views miss this
window at any corner.

The insertion delays of the release 3.2 models are listed below, the same
at both grades. They are each model's minimum and maximum clock tree paths for a
sharp edge at the pin, and the chip's tree must allow for them.

======== ===================== =====================
Corner   core_clk, min to max  axi_clk, min to max
======== ===================== =====================
SS       183 to 249 ps         79 to 112 ps
TT       140 to 194 ps         58 to 83 ps
FF       118 to 165 ps         47 to 66 ps
======== ===================== =====================

4.2 Scan shift
--------------

In scan shift both clock ports must carry the same 100 MHz clock, rising
together, which is what the shift SDC times. The chip's clock controller
must bypass its AXI clock divider for the whole shift. The eight chains that
hold ``axi_clk`` flops (chains 8 to 15, section 6) would otherwise shift
their AXI part at half the rate and lose bits. The crossings of the shift
mode have more hold slack at FF than those of the functional mode, so the
window of section 4.1 covers both modes.

5. Resets
=========

The two resets are listed below. Each enters the ``dru_reset_sync`` of its
domain, two DFFASRHQNx1 cells that assert at once and release on the clock,
followed by two plain flops whose output is the domain's reset. These four
cells are the only flops with an asynchronous pin, and they are not on the
scan chains.

============ ========= ========================================================
Pin          Domain    Timing
============ ========= ========================================================
core_rst_n   core_clk  enters reset on the 2nd rising edge after the pin falls,
                       leaves it on the 4th after it rises
axi_rst_n    axi_clk   the same on axi_clk edges
============ ========= ========================================================

A reset may be asserted and released at any time, without regard to the
clocks, and must stay low for at least two edges of its domain's clock. The
block bounds the path from each reset pin to its synchronizer to one
functional core_clk period of the grade (800 or 847 ps), in both modes, and
has no hold check on it. A core reset alone restarts the queue at block 0
and the commit pointer at 0, so the predictor, fetch and execute must be
reset with it. During scan shift both resets are held high, as the shift
simulation does.

6. Scan
=======

The block has 16 scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, with ``scan_en`` as the shift enable and as the test
enable of every clock gate (1,000 ICGx1 cells). All three ports sit on the
south edge at x = 90.7 to 93.8 um, as in release 1.1. ``scan_en`` is high
for the whole shift.
Every scan flop is an SDFH, which passes scan data on its inverting output,
so a chain of odd length inverts. Within a chain the ``axi_clk`` flops come
first, and a DLLx1 lockup latch on ``axi_clk``, open while the clock is low,
sits where the chain passes to ``core_clk`` flops. The chains are listed
below from ``make scan-sim``, which loaded and unloaded every one.

========= ====== ================= ============================ =========
Chains    Flops  axi_clk flops     Lockup latch after flop      Inverting
========= ====== ================= ============================ =========
0 to 7    738    none              none                         no
8         738    4                 4                            no
9         737    12                12                           yes
10        737    14                14                           yes
11        737    39                39                           yes
12        737    35                35                           yes
13        737    29                29                           yes
14        737    29                29                           yes
15        737    37                37                           yes
========= ====== ================= ============================ =========

The 11,801 scan flops take 738 shift cycles to load and unload. The latch
adds no cycle. No capture mode has constraints of its own.

7. Timing model
===============

7.1 Accuracy
------------

Each model is written from its grade's functional SDC without its driving
cells, one corner to a session, so that the fast model keeps its own
clock-to-output. ``check-timing-views`` compares each with the flat
hand-off netlist and SPEF at the same corner, grade and constraints. The
tolerance is 3% of the flat figure or 3 ps, whichever is larger. The table
below gives, for each corner, the largest difference among the 16 figures
of eight ports (an output's late and early arrival, an input's latest and
earliest arrival that meet setup and hold). The figures of
``update0_startpc[0]`` and ``enq0_startpc[0]`` run to or from the macros and
are estimates. Both grades gave the same figures, since the arcs do not
depend on the period.

======== ================================== ===================== ===========
Corner   Largest difference                 Other 15 figures      redirect_valid
                                                                  clock-to-output
======== ================================== ===================== ===========
SS       +1.6 ps, fetch0_valid setup        within 1.0 ps         544.6 ps
TT       +1.0 ps, fetch0_valid setup        within 1.0 ps         404.4 ps
FF       +0.9 ps, fetch0_valid setup        within 0.5 ps         326.6 ps
======== ================================== ===================== ===========

These are the figures of the release 3.2 models. The largest differences
lie within the tolerance, and on the side that asks the chip for an earlier
arrival, which is the pessimistic side for its setup checks.

7.2 Limits
----------

The models hold the functional mode only. Shift timing at the chip must use
the netlist, the SPEF and ``pistachio_dru_GRADE_shift.sdc``. A chip must
load the models of the grade at which it runs the block: the library names
(``pistachio_dru_1250mhz_ss`` and so on) tell them apart.

The arcs of a model, its clock-to-output arcs included, are written without
the block's 5% on-chip derate, while its setup and hold values include it.
This limit is kept in releases 2.0 and 2.1: an NLDM arc has one table for both the
late and the early analysis, so a derate written into it would be 1.05 for
setup and wrong for hold, or 0.95 and wrong for setup, at the same corner,
and the Liberty forms that carry separate late and early factors were not
shown to be read by the timing tools of this flow. The chip must therefore
derate the model's cell delays, and not its checks, by 1.05 late and 0.95
early, as the block's SDC does for every cell. The figures of section 7.1
were taken with that derate.

Each model carries the block's clock tree as clock tree paths on its clock
pins, so the chip must time it with propagated clocks, or the insertion
delay is taken off every arc.

The models were written without a driving cell on the inputs and tabulate
input slews up to 320 ps and output loads up to 92 fF. The block is timed
with a BUFx2_ASAP7_75t_R driving each input and 10 fF on each output,
and the chip must keep within the tables.

Every path into or out of the register-file macros rests on their typical
view with a 10% derate at every corner, so those arcs are estimates, and the
models carry no power.

8. Constraints
==============

The SDCs, two for each grade, were written from a session on the routed
database with both corners loaded and the extracted wires read, and need nothing else to be
read: no helper file, no variable and no procedure of this repository. They
hold the clocks, uncertainty (25 ps setup, 8 ps hold), derates, case
analysis, the bound on the reset paths, loads, driving cells and the port
budgets of every interface.
Each port delay counts from the clock arrival at one register's clock pin
(``-reference_pin``), the register that lies nearest the mean arrival at
every corner, so the budgets hold at any corner but only with propagated
clocks on the hand-off netlist. The driving cells name no library, so the
files read at any corner.

9. Rules for the chip
=====================

The block relies on the rules below and checks none of them.

Physical rules:

- The block is placed in R0, on the grid of section 2.1, with its bump
  windows on the chip's bump grid.
- The chip routes over the block only on the reserved M7 tracks, from edge to
  edge, and never on M1 to M6, M8 or M9.
- Each bump of section 3.2 is placed on its window with the listed net, and
  the chip's own drop is budgeted on top of the block's 3%.

Clock and reset rules:

- ``axi_clk`` is ``core_clk`` divided by two, rising with every other
  ``core_clk`` rise, within the window of section 4.1 at the pins.
- In scan shift both clock ports carry the same shift clock, the divider is
  bypassed, ``scan_en`` is high and both resets are held high.
- A core reset is applied together with the resets of the predictor, fetch
  and execute.

Protocol rules from the interface datasheet:

- Fetch offers a block no earlier than the cycle in which its enqueue
  transfers, and only new-path blocks after a redirect's transfer.
- The predictor enqueues only new-path blocks after a redirect's transfer,
  starting at block k + 1.
- Execution sends a redirect only for a block that decode has taken, the
  commit pointer's having passed it or not, and stops sending wrong-path redirects before the new block of the same queue
  index reaches decode.
- The commit pointer never moves back, never passes the tail, never passes a
  block that decode has not taken, and never passes k + 1 while a redirect
  on block k is held or in flight.
- Decode discards every block younger than a flush point when
  ``decode_flush_valid`` is high, and takes no block on port 1 without the
  one on port 0.

10. 8-lane derivative
=====================

The derivative is the same RTL built with ``DRU_LANES_8`` (``make LANES=8``)
as a hard block of its own, ``pistachio_dru``, at the base grade only
(``core_clk`` 847 ps, ``axi_clk`` 1,694 ps). It has a new outline, pin
plan, macro placement and bump map, so it is no drop-in for the 16-lane
block. Unless a figure names another target, it comes from run
handoff-8lane-1, in which ``make LANES=8 route gds`` and ``make LANES=8
handoff`` were run on commit 975cd7f. Figures that rest on the
register-file macros are estimates, as in the rest of this document.

10.1 Hand-off set
-----------------

``make LANES=8 handoff`` builds the set below (sizes of release 3.2) into ``build/8lane/handoff/``
from the derivative's finished database, reads every view back and then
writes ``manifest.csv``. ``make LANES=8 signoff`` builds it after the
derivative's sign-off and takes the IR view from that run. The files carry
the names of the 16-lane set, and the folder tells the two builds apart.

============================================ ========= ===========================================
File                                         Size      Content
============================================ ========= ===========================================
``pistachio_dru.odb``                        115.5 MB  database of the finished stage
``pistachio_dru.def``                        63.4 MB   the same layout as DEF
``pistachio_dru.gds``                        75.3 MB   merged layout, 18 register-file macros as
                                                       empty cells
``pistachio_dru.lef``                        0.32 MB   abstract, M7 in stripes, M1 to M6, M8 and
                                                       M9 blocked
``pistachio_dru.v``                          6.3 MB    routed netlist without taps, fillers and
                                                       decaps (51,629 instances)
``pistachio_dru_1180mhz_ss.lib``             5.5 MB    timing model at SS, 0.63 V, 100 C
``pistachio_dru_1180mhz_tt.lib``             5.5 MB    timing model at TT, 0.70 V, 25 C
``pistachio_dru_1180mhz_ff.lib``             5.5 MB    timing model at FF, 0.77 V, 0 C
``pistachio_dru.spef``                       97.3 MB   routed extraction, one file for every corner
``pistachio_dru_1180mhz_func.sdc``           0.88 MB   functional constraints, every value resolved
``pistachio_dru_1180mhz_shift.sdc``          0.88 MB   scan shift constraints, every value resolved
``pistachio_dru_bumps.csv``                  634 B     net, centre and window of every bump
``grid/power_grid.tcl``                      5.9 kB    script that builds the grid on the
                                                       floorplan below (section 3.4)
``grid/pistachio_dru_floorplan.odb``         23.5 MB   floorplan without the grid
``grid/bump_map.py``                         4.2 kB    script that writes the bump map and feed
                                                       points
``pistachio_dru_1180mhz_ir.csv``             410 B     IR drop per rail at peak and 1.25 x peak
                                                       (estimate)
``ir_drop_125_1180mhz.png``                  51 kB     drop map at 1.25 x peak (estimate)
``pistachio_dru_1180mhz_bump_currents.csv``  525 B     current of each bump at peak and 1.25 x
                                                       peak (estimate)
``manifest.csv``                                       size and SHA-256 of each file above
============================================ ========= ===========================================

The SPEF is that of ``flow/extract.tcl``, the extraction that sign-off
uses, on which the derivative was also repaired and timed. The bump
current table is new to this set and has no counterpart in the 16-lane
set.

10.2 Outline and placement
--------------------------

The die is 122.040 x 146.340 um with its origin at the lower left corner.
The track grid, and with it the placement rule of section 2.1, is that of
the 16-lane block: the block is placed in R0, with its origin on a multiple
of 0.576 um in x and of 0.192 um in y for a chip that uses the platform's
track offsets. ``check-gds`` finds one top cell of this outline with 18
empty macro instances and all 101,104 DEF components at their DEF location
and orientation.

10.3 Pins and M7
----------------

The block has 2,008 signal pins and no supply pins, listed below by edge
and layer from ``check-abstract``. Pin shapes and layers per edge are those
of section 2.2. The interfaces keep the 16-lane order along each edge, in
the stretches that ``flow/pins_8lane.txt`` gives for every pin.

====== ====== =====
Edge   Layer  Pins
====== ====== =====
West   M4     450
West   M6     456
East   M4     327
East   M6     6
North  M3     312
North  M5     52
South  M3     329
South  M5     76
====== ====== =====

M7 has 1,907 tracks over the die at x = 0.016 + 0.064 k um. The block
keeps 64 of every 96 and leaves 636 tracks (33.4%) to the chip, in 20
stripes. The first holds the tracks at x = 3.536 to 5.520 um, the stripes
repeat every 6.144 um, and the last holds the 28 tracks from 120.272 to
122.000 um. The block's M7 straps are ten pairs at a 12.288 um pitch, 0.770
um clear of the reserved tracks. M8 and M9 carry the grid only, and the
rules of sections 2.3 and 2.4 apply unchanged.

The derivative's M8 and M9 straps are listed below, as the finished DEF of
release 3.0 holds them; positions are strap centres from the block's
origin, every 8 um. They are set in ``flow/settings_8lane.tcl`` and are
written out in the derivative's grid script (section 3.4).

===== ========== ===== ========= ===========================================
Layer Direction  Net   Width um  Positions
===== ========== ===== ========= ===========================================
M8    horizontal VSS   1.600     y = 2.080 to 90.080 (12 straps)
M8    horizontal VDD   1.600     y = 6.080 to 94.080 (12 straps)
M8    horizontal VSS   2.000     y = 98.080 to 138.080 (6 straps)
M8    horizontal VDD   1.200     y = 102.080 to 142.080 (6 straps)
M9    vertical   VSS   1.600     x = 2.080 to 114.080 (15 straps)
M9    vertical   VDD   1.600     x = 6.080 to 118.080 (15 straps)
===== ========== ===== ========= ===========================================

10.4 Bumps and IR drop
----------------------

The nine bumps keep the 45 um checkerboard of section 3.2, with VDD where
i + j is even. The windows of the east column are cut at the die edge
(x = 102.5 to 122.04 um). The currents below come from the sign-off's IR run of
``signoff/pistachio_dru_8lane.toml`` in release 3.2, at the peak workload
of 1.18 GHz, 52.1 mW, with each macro at 1.6 mW. Each bump's current is the
sum of the currents that its feed points deliver: 74.5 mA on VDD and 74.5 mA
on VSS.

=== === ===== ========= ========= =========== ============ ================
i   j   Net   Centre x  Centre y  Feed points At peak (mA) At 1.25 x peak
                                                           (mA)
=== === ===== ========= ========= =========== ============ ================
0   0   VDD   22.5      22.5      18          17.9         22.3
0   1   VSS   22.5      67.5      12          23.0         28.8
0   2   VDD   22.5      112.5     18          15.7         19.6
1   0   VSS   67.5      22.5      12          17.8         22.3
1   1   VDD   67.5      67.5      12          20.8         26.0
1   2   VSS   67.5      112.5     12          22.2         27.7
2   0   VDD   112.5     22.5      12          8.7          10.8
2   1   VSS   112.5     67.5      12          11.4         14.3
2   2   VDD   112.5     112.5     12          11.5         14.3
=== === ===== ========= ========= =========== ============ ================

The drop of the block is listed below. The limit is the 3% of section 3.3
at 1.25 times the peak power, and it is the block's own share: the chip's
drop from its bumps and package adds to it.

===== ===================== ===================== ===================================
Rail  Drop at peak          Drop at 1.25 x peak   Worst point (um)
===== ===================== ===================== ===================================
VDD   12.99 mV (1.855%)     16.23 mV (2.319%)     (88.614, 99.090), macro clock leaf
                                                  ``clkbuf_macro_0_core_clk`` on M1
VSS   12.60 mV (1.800%)     15.75 mV (2.250%)     (88.614, 98.820), macro clock leaf
                                                  ``clkbuf_macro_0_core_clk`` on M1
===== ===================== ===================== ===================================

10.5 Clocks
-----------

``core_clk`` enters on M3 at x = 77.04 um and ``axi_clk`` on M5 at x =
85.92 um, both on the south edge. The modes, periods and the relation of
the two clocks are those of section 4.1 at 1.18 GHz. The worst
register-to-register crossings below come from ``make LANES=8
check-crossings``, which runs ``scripts/clock_crossings.tcl`` on the
hand-off netlist and SPEF of release 3.2 with
``constraints/func_1180mhz.sdc``, and fails any setup figure, or hold
figure at FF, under +15 ps, and any figure outside the window below.

=================== ========== ========== ========== ========== ========== ==========
Crossing            Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
=================== ========== ========== ========== ========== ========== ==========
axi_clk to core_clk 50.2 ps    292.6 ps   423.5 ps   154.1 ps   87.8 ps    44.6 ps
core_clk to axi_clk 76.3 ps    281.2 ps   386.0 ps   143.4 ps   110.5 ps   94.3 ps
=================== ========== ========== ========== ========== ========== ==========

A rising edge of ``axi_clk`` at its pin must therefore arrive no more than
44 ps before the coincident ``core_clk`` edge and no more than 50 ps after
it. The early side is bound by the hold from an error enable of CTRL into a
lane, the late side by the setup from an error enable into the return
stack.

The insertion delays of the release 3.2 models are listed below, as each
model's minimum and maximum clock tree paths for a sharp edge at the pin.

======== ===================== =====================
Corner   core_clk, min to max  axi_clk, min to max
======== ===================== =====================
SS       176 to 246 ps         80 to 106 ps
TT       137 to 190 ps         60 to 78 ps
FF       115 to 161 ps         49 to 62 ps
======== ===================== =====================

10.6 Timing model
-----------------

The models are written and compared as in section 7.1, with the same
tolerance. ``check-timing-views`` gives the largest differences below
among the 16 figures of each corner (model less flat netlist). The limits of section 7.2 apply,
except that the derivative has one grade and one set of library names
(``pistachio_dru_1180mhz_ss`` and so on).

======== ========================================= ============== ===========
Corner   Largest difference                        Other figures  redirect_valid
                                                                  clock-to-output
======== ========================================= ============== ===========
SS       +0.9 ps on decode0_valid late arrival     within 0.6 ps  522.9 ps
TT       +0.7 ps on decode0_valid late arrival     within 0.5 ps  391.6 ps
FF       +0.6 ps on decode0_valid late arrival     within 0.5 ps  318.2 ps
======== ========================================= ============== ===========

These are the figures of the release 3.2 models. Every difference lies
within the 3 ps floor of the tolerance. The model gives decode0_valid later
than the flat netlist at every corner, which is the pessimistic side for
the chip's setup checks.

``check-sdc`` reads each SDC on the netlist and SPEF at SS without a
message, and gives func setup +19.3 ps and hold +25.1 ps, and shift setup
+712.3 ps and hold +28.2 ps.

10.7 Read-back
--------------

The derivative's read-back is that of section 1.1 with the changes below.
The targets marked for CI run in ``make ci`` after the derivative's route.

========================= ============================================================ ====
Target                    Result on the derivative                                     CI
========================= ============================================================ ====
``check-dropin``          the abstract's SIZE and all 2,008 PIN sections and the       yes
                          bump map equal those of release 3.0
                          (``runs/abstract_3.0_8lane.digest``); a copy with
                          ``redirect_valid`` moved 0.144 um fails
``check-bumps``           the 120 feed points that sign-off uses                       yes
                          (``signoff/pistachio_dru_8lane.bumps.toml``) lie on routed
                          straps in their 9 windows
``check-sdc-damaged``     the misspelt port fails, and a copy of the func SDC with     yes
                          the 1.25 GHz core_clk period (800 ps) fails on the period
``check-views-damaged``   as at 16 lanes, with the derivative's feed points            yes
``check-crossings``       every setup crossing and every hold crossing at FF of        yes
                          section 10.5 at least +15 ps and within its window; a copy
                          of the func SDC with ``axi_clk`` 60 ps late and a lead 40
                          ps wider than published each fail
========================= ============================================================ ====

The other checks (``check-abstract``, ``check-netlist``, ``check-gds``,
``check-timing-views``, ``check-sdc``, ``check-grid``, ``check-grid-damaged``
and ``check-views-damaged-release``) run as listed in section 1.1, on the
derivative's files.

The derivative's digest was written by ``make LANES=8 dropin-digest`` from
the hand-off set of release 3.0, whose finished DEF has the SHA-256
4ab0cae7, and its comment lines name the abstract and bump map with their
SHA-256. A later build of the derivative passes ``check-dropin`` only with
the outline, pins, pin order and bump map of release 3.0, so that the
chip's floorplan takes it as a drop-in.

10.8 Against the 16-lane hand-off
---------------------------------

The differences that matter to the chip are listed below.

=============================== ==============================================
Item                            Derivative against the 16-lane block
=============================== ==============================================
outline                         122.040 x 146.340 um against 140.022 x 167.940
signal pins                     2,008 against 3,350, no port-1 interfaces
bumps                           9 against 12, with a current table per bump
grades                          1.18 GHz only, one set of models and SDCs
parasitics                      the sign-off extraction in both since
                                release 3.1 (the layout tool's own in the
                                16-lane set of release 2.1)
drop-in                         held to release 3.0's abstract and bump map,
                                the 16-lane block to release 1.1's
=============================== ==============================================

11. Spare cells
===============

From release 3.1 both builds carry groups of spare cells in their base
layers for later metal-only fixes (specification, section 12). They are
internal to the block: the outline, pins, pin order, bump map, grid and the
M7 reservation are those of release 3.0, and the drop-in comparisons
(``check-dropin``) hold the 16-lane abstract and bump map to release 1.1's
and the derivative's to release 3.0's. No port, timing arc or constraint of
the hand-off set changes, and the spares appear in the timing views only as
the extra load of their clock gates on the ``core_clk`` tree.

The groups of each build are listed below. A full group holds 16 cells
(eleven gates, two flops behind a clock gate, a tie-low that holds every
spare input and an unloaded tie-high); a gate-only group holds the gates
and ties.

============ ============================= ============================= =========
Build        Full groups                   Gate-only groups              Cells
============ ============================= ============================= =========
16 lanes     65: 59 on an 18 um grid over  10: one per tier in the three 1,170
             the standard-cell area, 6 at  macro pin channels (4, 2 and
             the north and south edges     4 tiers)
8 lanes      42: 41 on the grid, 1 between 11: one per tier in the four  815
             two macro tiers               channels (3, 3, 2 and 3)
============ ============================= ============================= =========

Every placed standard cell lies within 20 um (Manhattan) of a group's
centre (19.4 um at most at 16 lanes and 18.9 um in the derivative). The
pictures ``runs/spares.png`` and ``runs/spares_8lane.png`` show the
groups, and the finished database of the set holds each one under the
``spare_`` prefix (``spare_f12_nand2_0``, ``spare_c03_low``). A metal-only
fix of the block is made and signed off by the block's owner on this
database and delivered as a new hand-off set with the same abstract; the
chip sees only its new GDS, netlist, SPEF and timing views.
