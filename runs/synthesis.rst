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
their 4,213 um2.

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
