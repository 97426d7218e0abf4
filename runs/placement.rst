.. ===========================================================================
.. placement.rst : first placements of the full netlist
.. ===========================================================================

==========================
Placement of the full RTL
==========================

1. Run
======

``make place`` took the synthesized netlist of run synth-4 through the
floorplan, pins, macros, taps, power grid, scan swap, global placement, scan
stitching, timing repair and detailed placement, in about 100 s on four
threads. Timing is at SS with the functional constraints, ideal clocks, 5%
derates, 25 ps of setup uncertainty and the placement's wire estimate. The
register-file macros are timed by their typical view with a 10% derate, so
every path into or out of them is an estimate. Hold, shift mode and routed
parasitics were not judged here.

2. Floorplan
============

The outline is computed from 9,738 um2 of cells (flops counted as their scan
twins) and 4,213 um2 of macros at 62%: a die of 138.94 x 166.59 um (23,146
um2, aspect 1.199) with 62.03% utilization at the floorplan. The macros stand
in five columns in the west half, update copies facing west and execute and
decode copies facing east, bank 0 above bank 1, with 6.76 um channels at every
pin edge. 724 of 2,171 M7 tracks (33.3%) are obstructed in full-height
stripes. 11,745 flops sit on 16 chains of 734 or 735 flops with 8 lockup
latches.

3. Cause and fix
================

With the macro tiers spread evenly over the height, the lanes under the north
edge were pushed apart and the first netlist placed at -332 ps. Packing the
tiers above a 10 um south band leaves a 33 um band for the lanes; on the same
netlist that moved WNS from -178 to -158 ps and halved TNS. The synthesis fix
of run synth-4 then brought the placed WNS to -48.3 ps with one repair round,
and three rounds to -41.1 ps.

The worst path is now the update port's ready, which arrives at 45% of the
period and steers the read address of ten macros through about 250 ps of
logic and a 108 ps buffer tree:

::

   [INFO LPN-0116] The worst path runs from update1_ready to
   u_ftq.u_b0_u_target.u_macro/ren_in, with slack -41.049.
   worst slack max -41.1
   tns max -751.5

The next paths are the lane error flags (650 to 680 ps of logic, -12 to
-4 ps), the fetch ready register (-10 ps) and the arbiter's winner from the
execute port registers (-7 to -3 ps).

======== ============================================ ======== ==========
Run      Change                                       WNS ps   TNS ns
======== ============================================ ======== ==========
place-1  first netlist, tiers spread, one round       -332     -324
place-2  synth-4 netlist, tiers packed, one round     -48.3    -1.40
place-3  three repair rounds (adopted)                -41.1    -0.75
======== ============================================ ======== ==========

Placement place-3 met the 5% target (-42 ps) by only 0.9 ps, which is too
little to carry into the clock tree, so the RTL was changed at the four
causes: the update reader now reads ahead from registers, the lane target
error uses a carry-free sum compare, the flush drops use parallel compares,
and the execute ports register their distances. With that netlist (synth-5,
61,239 cells) placement place-4 has no failing endpoint:

::

   worst slack max 4.2
   tns max 0.0

======== ============================================ ======== ==========
Run      Change                                       WNS ps   TNS ns
======== ============================================ ======== ==========
place-4  RTL fixes of commit 2e1b206 (adopted)        +4.2     0
======== ============================================ ======== ==========

The worst placed paths are now the arbiter's winner index into the east
buffer (+4.2 to +7.5 ps), the east buffer head into the port registers
(+7.4 ps) and the ``enq0_ready`` output (+10.8 ps). Global routing of
place-3, tried once outside the flow, ended without overflow at 32% usage.
