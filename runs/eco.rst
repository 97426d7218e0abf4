.. ===========================================================================
.. eco.rst : revision 2 as a functional ECO on the 1.0 layout
.. ===========================================================================

=====================================
Revision 2 on the routed 1.0 database
=====================================

1. Change
=========

Revision 2 makes the three redirect counters (CNT_DECODE, CNT_EXEC and
CNT_DROPPED) saturate at 0xFFFF_FFFF instead of wrapping, and sets the
revision in ID bits 15:8 to 0x02 (interface datasheet, sections 8 and 8.1).
The 1.0 sources stay as they are. The change is held in
``eco/saturating_counters/``:

- ``rtl.patch`` and ``tb.patch``, which make applies to a copy of ``rtl/``
  and ``tb/`` under ``build/eco/src``. The copy is synthesized by the same
  script (``make eco-synth``, 59,860 logic cells), and equivalence compares
  the changed layout with that netlist.
- ``eco.tcl``, which edits the finished 1.0 database (``16_finish.odb``,
  the DEF of release 1.0 byte for byte) and writes
  ``build/eco/layout/eco_finish``. No step of the 1.0 flow runs again.
- ``change.mk``, with the make rules, the own checks of the changed
  database and the CI groups.

The script finds its registers by their synthesized names and the ports
behind their input buffers, adds the gates below, places them, routes only
the nets whose pins changed, refills the rows and reports the timing of the
paths through the new cells at SS and FF with extracted wires.

2. Gates
========

A count saturates where its sum carries out of bit 31. A cycle adds at most
3 events to the decode and execute counters and 15 to the dropped counter,
which stay below bit k = 2 or 4, so the sum carries out exactly where bits
31 to k of the count are all ones and bit k of the next count is 0, in a
cycle with neither a reset nor a write to that counter. Bit k of the sum
settles long before bit 31, which ends the adder's longest path. The 1.0
next-state logic stays, and every bit of it is ORed with the clamp. The
gates added are listed below.

============================== ======= ==============================================
Function                       Gates   Cells
============================== ======= ==============================================
Next count, ORed with clamp    96      OR2x2, one beside each counter register
Clamp and its fan-out          15      NOR3x2 and four BUFx2 a counter
All ones of bits 31 to k       42      NOR3, AND4, AND3, AND2 and a NAND3 a counter
Write of this cycle, by        32      address decode of the held and the port
counter, and reset                     address, AW and W taken or held, hit and block
                                       gates, a buffer beside the reset register
Revision 0x02 in ID            8       offset-0 decode of the read address, AND2 on
                                       bit 8 and OR2 on bit 9 of the read data
Total                          193
============================== ======= ==============================================

Each gate is placed at the register or gate that it drives and legalized
with every start cell locked. The largest move from a target was 6.26 um.
Fill and decap were taken out and put back, so only the fill in the gaps
that the new gates took changed. The picture below (``make eco-picture``)
marks the new gates: all but one sit with the AXI registers in the
south-east corner, and the reset buffer sits beside the reset register.

.. image:: eco_cells.png
   :width: 350
   :alt: placement of release 1.1 with the 193 new gates in red

3. Runs
=======

The runs of the script are listed below. Each started from the same 1.0
database, and each took 16 to 17 s.

============ ================================================= ============ ==========
Run          Script                                            Counter      Design
                                                               inputs, SS   setup, SS
============ ================================================= ============ ==========
eco-rev2-1   clamp from bit 31 of the next count               -94.6 ps     -94.6 ps
eco-rev2-2   clamp from bit k and an all-ones tree             +37.8 ps     +11.4 ps
eco-rev2-3   new reset loads behind a buffer                   +38.3 ps     +17.7 ps
eco-rev2-4   new cells named eco_cell_*, nets eco_*            +38.3 ps     +17.7 ps
============ ================================================= ============ ==========

The first script took the clamp from bit 31 of the next count. That bit
ends a path from the core clock's event counts through the adder, which
reached it 66 ps before the axi_clk edge, and the clamp, its buffer and the
OR added 160 ps. The second took the clamp from bit k and from the
registers' outputs, which left the counter inputs at +37.8 ps. It also hung
three gates on the reset register's output, a long net into the return
stack that then ran at a slew of 198 ps, and a core_clk path through it
lost 6.3 ps.
The third put one buffer beside the reset register, which gave the 6.3 ps
back. Sign-off could not read its netlist, because each gate and its output
net had one name, which Verilog does not allow. The fourth named the cells
``eco_cell_*``, and is the database of release 1.1.

4. Timing
=========

The slack of the paths through the new cells, and of the registers that
they feed, is listed below, from the flow's extraction of the 1.0 database
and of the changed one.

====================================== ============ ============ ============ ============
Endpoints                              Setup SS,    Setup SS,    Hold FF,     Hold FF,
                                       1.0          1.1          1.0          1.1
====================================== ============ ============ ============ ============
Counter registers                      +76.3 ps     +38.3 ps     +25.0 ps     +42.9 ps
Read data bits 8 and 9                 +413.0 ps    +353.9 ps    +49.6 ps     +37.9 ps
Whole design                           +17.7 ps     +17.7 ps     +8.1 ps      +8.1 ps
====================================== ============ ============ ============ ============

By group of new cells, the worst setup slack at SS is +38.3 ps through the
OR gates, +60.4 ps through the clamps, +320.5 ps through the write decode,
+353.9 ps through the revision gates and +1,178.7 ps through the all-ones
trees. The worst path (flow report ``eco_paths_after.rpt``) runs from the
core clock's dropped-event count to ``count_dropped[31]``:

::

   u_redirect_arb.event_count_dropped[1]$_SDFF_PP0_/QN   1169.8
   _084530_/Y (AO331x1_ASAP7_75t_SL)                     1675.2
   eco_cell_next_dropped_29/Y (OR2x2_ASAP7_75t_R)        1714.9
   slack (MET)                                             37.8

No new path misses at SS or FF, so no new cell was repaired, and the
script has no repair step. A miss would show in its report and at sign-off.

5. Sign-off of the change
=========================

The sign-off checks of the revision 2 configuration
(``signoff/pistachio_dru_rev2.toml``) were first run in parts on the
database of eco-rev2-4. Every part passed: frozen 6 of 6, equiv 6 of 6, rtl
6 of 6, structure 7 of 7, size, placement, grid, macros, crossings,
electrical 13 of 13, parasitics, corners, slack 42 of 42 (setup +19.1 ps
func SS, hold +7.0 ps FF), drc, lvs, design, bench 15 of 15, gatesim 22 of
22, power (73.89 mW), ir (2.443% at 1.25 times peak) and goals 13 of 13.
The release run of 1.1 then ran every check in one run, with the same
figures (``runs/release.rst``, section 6.1).

The frozen figures against the targets of the configuration are listed
below. The targets come from the gate count of section 2, with a margin of
about 5% for a repair of the new cells.

================ ========= ==========
Figure           Measured  Target
================ ========= ==========
cells_added      193       at most 205
cells_removed    0         0
cells_resized    0         0
cells_moved      0         0
nets_rerouted    434       at most 455
================ ========= ==========

The rerouted nets are the 193 new ones, the 98 next-state and read-data
nets that the registers left for the new gates, and 143 sources that gained
a load. The router left no violation.

6. Equivalence
==============

The sign-off command proved the final netlist of the change equal to the
synthesized copy of the changed RTL (equiv) and to the changed RTL (rtl),
register by register. The project's own proof (``make eco-equiv``) compares
the routed netlist with the reference of the changed RTL, with the hints of
the changed copy's synthesis, and ended equivalent in 32 s. The same job on
the 1.0 routed netlist ended NOT-EQUIVALENT at ``s_axi_rdata[8]``, so the
proof sees the change.

7. Not checked
==============

- The ports can give the decode and execute counters at most 1 event in an
  axi_clk cycle and the dropped counter at most 8, so the bench drives
  saturation with those counts only. The clamp for 2 and 3, and for 9 to
  15, rests on the proof of section 6.
- The script times the functional mode at SS and FF, as the 1.0 flow does.
  TT and the shift mode were timed by the sign-off command alone, which
  times the whole design at SS, TT and FF in both modes.
