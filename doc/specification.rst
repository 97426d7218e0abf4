.. ===========================================================================
.. specification.rst : block specification, floorplan and clocking
.. ===========================================================================

==============================
Pistachio-DRU block datasheet
==============================

1. Design
=========

Pistachio-DRU checks the fetch bundles of one core before decode. It cuts
the fetch-target queue (FTQ) after the first wrong prediction, arbitrates the
decode redirect against four execute redirects, and repairs the global
history and the return stack of the branch predictor. The chip has one per
core.

The block is one flat ASAP7 partition named ``pistachio_dru``. It comes in
two speed grades from one layout: 1.25 GHz on ``core_clk`` with an AXI4-Lite
register port on ``axi_clk`` at 625 MHz (from release 2.0), and the base
grade of 1.18 GHz with ``axi_clk`` at 590 MHz. Each grade has its own
constraints and its own sign-off configuration, and both judge the one
database. Its size parameter is the number of check lanes, ``CHECK_LANES``,
which is 16 (two fetch blocks a cycle) or 8 (one block a cycle). The FTQ
data sits in 18 ``fakeregfile_64x64`` register-file macros.

Effective addresses are 49 bits wide and instructions are word aligned, so
every address field carries bits 48:2. A fetch block is 32 bytes (8 slots).
The FTQ holds 128 blocks and a queue index is 8 bits, 7 of entry and one wrap
bit. The ports, registers and every ordering rule are given in the interface
datasheet, which is the reference for verification.

2. Units and pipeline
=====================

The units are listed below with their pipeline stages. D0 is the cycle in
which a fetch bundle transfers into the north port registers, and E0 the
cycle in which an execute redirect transfers into the south port registers.

====================== ===================== ========= ==================================================
Unit                   Module                Stage     Content
====================== ===================== ========= ==================================================
fetch input            dru_fetch_in          D0        port registers for two bundles, drop in the window
check lane             dru_check_lane (x16)  D1        predecode, target adder, PC+4, four error flags
slot select and trim   dru_slot_select       D2        oldest error, target select, mask, decode candidate
decode output          dru_decode_out        D3        east buffer of four pairs and east port registers
execute input          dru_exec_in           E0        port registers for four redirects and the commit pointer
redirect arbiter       dru_redirect_arb      D3 / E1   oldest of five candidates, registered winner, flush
redirect output        dru_redirect_out      D4 / E2   west port register, repair trigger
fetch-target queue     dru_ftq               all       pointers, entry state, 18 macro wrappers, forwarding
history ring           dru_history           D2, H+1   1,024-bit ring, snapshot write, repair read
return stack           dru_return_stack      D1, H+1   32 x 47-bit stack, speculative update, restore
register file          dru_axi_regs          axi_clk   AXI4-Lite slave, enables, redirect counters
wrappers               dru_ram_64x64,                  macro, clock gate and reset synchronizer cells
                       dru_clock_gate,
                       dru_reset_sync
====================== ===================== ========= ==================================================

D0 to D2 advance on every accepted pair, whatever the east port does. Masked
pairs wait in a buffer of four pairs ahead of the east registers, and fetch
ready is registered from that buffer's free space, so a decode stall never
delays a decode redirect. A decode redirect is registered as the winner at
the end of D3 and leaves at D4, and an execute redirect is registered at the
end of E1 and leaves at E2. The repair is computed in the cycle after the
redirect transfers and leaves in the cycle after that.

The lanes decide the exit of each block from predecode alone, since the
target and return compares can only flag the predicted-taken slot, which is
the exit anyway. The return stack therefore takes both blocks' exits in D1
without waiting for the adders, and the lanes of the second block compare
with the top that the first block leaves. When the second block is dropped
for an error of the first, its exit still reaches the stack in the cases
that the interface datasheet gives (section 4.2).

The arbiter keeps one winner. A winner that ``redirect_ready`` holds back is
compared again with every later candidate, and age is always measured from
the block before the commit pointer, so the order of the held winner and a
wrong-path candidate never flips when the redirecting block commits. The
redirect window (interface datasheet, section 4.3) drops every enqueue and
fetch bundle accepted between the winner's registration and the redirect's
transfer, because fetch and the predictor only learn of the redirect at the
transfer.

Execute redirects from the wrong path are dropped while they can still be in
flight. An execute redirect on block j counts only if block j has been taken
by decode since it was enqueued and no redirect at its slot or an older slot
is recorded on it. A trim clears the decode mark of every entry after the
redirecting block, so a wrong-path redirect on a reused index is dropped
until decode takes the new block of that index. Execution must stop sending
wrong-path redirects before that can happen, which the integration notes
require.

3. Memories
===========

The FTQ data sits in 18 ``fakeregfile_64x64`` macros (64 words of 64 bits,
one read port on ``rclk``, one write port on ``wclk``, 8.36 x 28 um, every
pin on the left edge on M4). Both clocks of every macro are tied to
``core_clk`` through ``dru_ram_64x64``. Bank 0 holds even blocks and bank 1
odd blocks, so the two enqueues of a cycle write one block into each bank.
Each bank holds the nine copies listed below, and an enqueue writes all nine
in the cycle after it is accepted.

=================== ====================================== ==========================
Copy                Word                                   Reader
=================== ====================================== ==========================
x_startpc           start PC and block flags               execute
u_startpc           start PC and block flags               predictor update
x_target            predicted target and kind              execute
u_target            predicted target and kind              predictor update
x_snap              history and return-stack snapshot      execute
d_snap              history and return-stack snapshot      decode
u_snap              history and return-stack snapshot      predictor update
u_meta0, u_meta1    predictor training metadata            predictor update
=================== ====================================== ==========================

The decode reader reads the snapshot of each block in D1, and the ring bit
is written at its history pointer in D2. The two blocks of one cycle are
consecutive, so they never meet in one bank. The execute reader reads the
winner's block in the cycle after the winner is registered and in every
cycle while it is held, so its data is ready when the redirect transfers.
The predictor-update reader follows the commit pointer, up to two blocks a
cycle, one per bank. It reads ahead of the blocks arriving from the macros as
if the update output registers take all of them, so the read address and
enable come from registers and update ready only selects among words already
read. A block that finds no room is dropped together with the read issued
behind it and is read again. This costs one cycle after each update stall,
and two blocks a cycle still leave while both update ready inputs stay high.
A read of a block that is written in the same cycle or the cycle before
returns the new data from the enqueue registers.

The macro Liberty is one typical view (clock to output 218 ps, setup and
hold 50 ps), timed with a 10% derate. Its internal power tables count about
7 mW per macro at this clock and its leakage 0.13 mW, so power and IR use a
run-time copy of the view, made by script, with both set to zero and the
timing unchanged, and signoff adds the specified 1.6 mW per macro. Every figure that
rests on the macro model is an estimate.

4. Clocks, resets and modes
===========================

The clocks and resets are listed below. ``axi_clk`` is divided by two from
``core_clk`` outside the block and enters on its own port, so the AXI4-Lite
port carries its own clock at the boundary. Its rising edges are aligned with
every other rising edge of ``core_clk``, and the two clocks are timed
together.

============ ================================ ============================== =============
Port         Role                             Period                         Domain reset
============ ================================ ============================== =============
core_clk     core clock, every macro          0.800 or 0.847 ns (func),      core_rst_n
                                              10 ns (shift)
axi_clk      AXI4-Lite clock                  1.600 or 1.694 ns (func),      axi_rst_n
                                              10 ns (shift)
core_rst_n   core reset, active low           asynchronous assertion
axi_rst_n    AXI reset (ARESETn), active low  asynchronous assertion
============ ================================ ============================== =============

Each reset pin feeds ``dru_reset_sync``: two DFFASRHQNx1 cells that assert
asynchronously and release synchronously, followed by two plain flops on the
same clock. Only the plain flops' output reaches a flop, as the
synchronous reset of the domain and as the reset indication to the other
domain, so that assertion is synchronized too and a flop of the running
domain never sees a reset edge that static timing cannot check. The AXI
synchronizer's second cell, which sets at the pin's fall, also masks
``s_axi_bvalid`` and ``s_axi_rvalid``, so that both are low from the fall,
as AXI asks of a slave in reset. That path runs through the cell's
asynchronous set arc, which static timing does not trace, so it is not
timed: summed by hand from its arcs on the derivative's hand-off netlist at
SS, the valids fall about 0.23 ns after the pin. A domain therefore enters reset
on the second clock edge after its pin falls and leaves it on the fourth
edge after the pin rises. The four DFFASRHQNx1 cells are the only flops with
an asynchronous reset, and they stay off the scan chains.

The enables and counters live in the AXI domain. The core counts each kind
of event in a small free-running count, which the AXI side samples every
``axi_clk`` cycle. While either domain is in reset, the AXI side reloads the
sample without adding, so a reset can lose events but never invent one.
From revision 2 (release 1.1) each counter saturates at all ones. Release
1.1 added the clamp to the routed 1.0 layout as a functional ECO
(``runs/eco.rst``); from release 2.0 it is part of ``dru_axi_regs`` and is
synthesized with the rest of the block.

The modes are ``func`` and ``shift``. Shift runs both clock ports at 100 MHz
with ``scan_en`` = 1 by case analysis. The chip's clock controller must
bypass the AXI clock divider during shift. Every clock gate of the logic has
its test enable on ``scan_en``. There are 16 chains, balanced to within one
flop and stitched by placement, with a DLLx1 lockup latch wherever a chain
passes from ``axi_clk`` flops to ``core_clk`` flops. The flops of the spare
groups kept for metal-only changes stay off the chains, and the test enable
of each spare clock gate is tied low instead of being on ``scan_en``,
because a spare has no function to test. A function that an ECO later puts
on them is therefore not scan-tested, and the ECO's run record must say so.
The flow can instead relink the ``core_clk`` flops of each chain by clock
leaf after the clock tree (``set scan_order leaf`` in the layout settings).
Both builds keep the placement order, because the leaf order raised power at
both sizes (``runs/scan_order.rst``).

5. Ports
========

Every interface is valid/ready, and the budget of an interface applies to
all its ports in both directions. Budgets count from the mean clock arrival
at the registers. The interfaces are listed below; the interface datasheet
lists every port.

======================== ====== ====================================================== ======================
Prefix                   Edge   Content                                                Budget
======================== ====== ====================================================== ======================
fetch0\_, fetch1\_       north  instructions (8 x 32), PC, prediction, queue index     40% of core_clk
enq0\_, enq1\_           west   five 64-bit words of one block                         40%
redirect\_               west   target, queue index, slot, source                      45%
repair\_                 west   history pointer and bits, stack pointer and top        45%
update0\_, update1\_     west   five 64-bit words of one committed block, outcome      45%
exec0\_ to exec3\_       south  queue index, slot, taken, target, kind                 55%
commit\_                 south  commit pointer                                         55%
s_axi\_                  south  AXI4-Lite slave                                        50% of axi_clk
decode0\_, decode1\_,    east   masked instructions, slot mask, PC, queue index,       40%
decode_flush\_                  flush point
scan_in, scan_out,       south  16 chains                                              50% of the shift clock
scan_en
======================== ====== ====================================================== ======================

With 8 lanes the interfaces ``fetch1_``, ``enq1_``, ``update1_`` and
``decode1_`` are not built. All four execute ports exist at both sizes.

6. Floorplan
============

The outline is a 1.2:1 rectangle, taller than wide so that the west edge,
which carries the most pins, is the long side. It was sized at 62%
utilization from the synthesized cell area with scan flops (9,962.8 um2)
plus the macro area (4,213.4 um2) of the frozen netlist, and is fixed at RTL
freeze as listed below. The die origin is (0, 0).

============== ==============================================
Item           Frozen value
============== ==============================================
Die            140.022 x 167.940 um, 23,515.3 um2
Core           137.862 x 165.780 um (2,553 sites by 614 rows)
Core margin    1.08 um on every side
Aspect         1.199 (height over width)
Utilization    62.03% at the floorplan (release 1.0)
============== ==============================================

From release 2.0 the outline, pins and pin order are those of release 1.1,
so that the chip's floorplan takes either grade as a drop-in, and the
utilization is what the netlist gives: 62.14% at the floorplan and 69.06%
routed for the 2.0 netlist (``runs/closure.rst``, section 3). The floorplan
check holds it to a routability ceiling of 63% at the floorplan, the sizing
point plus its one-point tolerance.

The data flows from north to east through the lanes and from west through
the FTQ, and the layout follows it:

- A west band holds the enqueue, redirect, repair and update port registers.
- The 18 macros sit in the west half in columns, even bank above odd bank.
  The update-reader copies are nearest the west band with their pins facing
  it, and the execute and decode copies face the repair and select logic to
  the east. Each pin edge keeps a channel of at least 6 um for pin access and
  hold buffers, and no macro touches the die edge.
- The lanes form a band under the north edge in slot order, with slot select
  below them and the east output registers along the east edge.
- The arbiter, history and stack sit between slot select, the south execute
  ports and the west redirect port. The AXI register file sits in the
  south-east.
- West and east pins are on M4 and M6, north and south pins on M5 and M3. No
  pin uses M7.
- Signals route on M1 to M7. A third of the M7 tracks over the whole block is
  left to the top level by routing obstructions in regular vertical stripes.

7. Power grid and bumps
=======================

M8 and M9 carry power only. VDD and VSS bumps form a checkerboard on a 45 um
pitch, centred at (22.5 + 45i, 22.5 + 45j) um inside the outline, VDD where
i + j is even. Each bump has a 20 um square landing window on M9, clipped to
the outline, and its feed points are the M9 straps of its own net inside that
window. The bump map, written by a script in the repository, lists every
window with its net. These are the only feed points, so no supply net has
block pins.

The grid is M1 and M2 rails, M5 and M6 straps, M7 straps inside the two
thirds of M7 that the block keeps, and dense interleaved M8 and M9 meshes.
The macro supply pins on M4 are reached by M5 straps over each macro.

The limit is a static drop of 3% per rail at 1.25 times the peak power.
Static drop scales with current, so this equals 3% / 1.25 = 2.4% at the peak
workload's power, which is the bar that signoff holds. The budget gives about
1% to the bump spreading in M8 and M9 and 2% to M7 down to the rails, at 1.25
times. In a hierarchy the drops of the levels add, so a top that uses this
block must leave the block its 3%.

8. Timing budget
================

At SS, 0.63 V and 100 C, a core_clk stage has 800 ps at the 1.25 GHz grade
and 847 ps at the base grade. The budget of one stage is derived below for
the base grade; at 800 ps the logic and wire between flops have about 47 ps
less.

========================================== ============
Item                                       ps
========================================== ============
Period                                     847
Setup uncertainty                          -25
5% OCV on the data path                    about -35
Late launch against early capture (tree)   about -20
Scan flop clock to output and setup        -80 to -150
Logic and wire between flops               about 650
========================================== ============

After a macro read, with its derated clock to output of 240 ps, about 510 ps
remain. Placed timing at SS with scan flops, clock gates, OCV and
uncertainty must be within 5% of the period (WNS no worse than -40 ps at
800 ps)
before the floorplan is trusted. The known long paths are the lane target
funnel (16 targets into one select, then the arbiter), the enqueue fan-out
into 18 macros, and the macro read into the repair and update outputs.

9. Targets
==========

The targets and the check that measures each are listed below.

==================== ============================================= ==================================================
Target               Value                                         Measured by
==================== ============================================= ==================================================
core_clk             1.25 GHz and 1.18 GHz at SS with OCV, hold at signoff timing, both modes, in each grade's
                     FF too, on one database                       configuration
uncertainty          setup 25 ps, hold 8 ps                        signoff timing
cells                61,239 at 16 lanes, never above 110,000       signoff size (ceiling 125,000), synthesis record
throughput           2 blocks a cycle at 16 lanes, 1 at 8          goal on the workload run's figures
IR drop              3% per rail at 1.25 times peak                signoff ir at 2.4%, goal ir_drop_at_125_pct
signal layers        M1 to M7, a third of M7 left free             signoff routing, floorplan check script
utilization          62% at the floorplan at release 1.0; from 2.0 floorplan check script
                     at most 63% on the 1.1 outline
SLVT share           at most 35% of cells                          floorplan check script
scan                 16 chains, balanced within one flop           floorplan check script, shift simulation
latencies            1, 3, 6 and 3 cycles                          testbench assertions
port clocks          port registers within 30 ps of the mean       port clock check script, signoff clocks
equivalence          every netlist equal to the RTL                equivalence check
reset                no unknown control output after reset         four-state simulation
==================== ============================================= ==================================================

The cell target was planned at about 80,000. At 16 lanes, the top of the
size parameter's range, the full function synthesizes to 61,239 cells (run
synth-5), so the planned size is corrected to the measured count because the
estimate was high. No logic was added and none removed to approach it.

The throughput target counts blocks accepted at the north port, which the
workload run prints as ``blocks_per_kcycle``. It is the rate at which the
check lanes take blocks in, which is what the lane count sets. The same run
also prints ``delivered_blocks_per_kcycle``, the checked blocks that transfer
on the decode port in the same window. That figure is lower, because blocks
accepted in a redirect window are dropped and the younger block of a pair
with an error is trimmed, so it depends on how often the stimulus redirects
and not on the lanes. On the workload run of 16 lanes the two are 2,000 and
1,375 blocks per 1,000 cycles.

10. Clock trees
===============

``core_clk`` and ``axi_clk`` each get a buffered tree from their port,
built at the slow corner after placement. Every tree buffer is SLVT,
because the lower insertion delay cuts the part of the tree that OCV
derates on port paths, and the builder sizes each one to its load from
BUFx4f, BUFx6f and BUFx12f, with a BUFx12f at the root. Clock wires are estimated on M5 while the tree is
built (the platform's default estimate is nearly three times M5's
resistance) and are routed on M4 to M7. The figures that the tree is built
to and what the routed layout of release 2.1 reached are listed below.
Latencies are late arrivals at the clock pins with the 5% derate, from the
flow's extracted wires.

=============================== ====================== ==========================
Item                            Setting                Routed result
=============================== ====================== ==========================
Buffers                         BUFx4f, BUFx6f and     1,584 in all: 1,346
                                BUFx12f, SLVT; BUFx4f  BUFx4f (972 behind
                                behind a gate of up to gates), 156 BUFx6f, 82
                                eight registers        BUFx12f, 18 of them
                                                       macro leaves
Wire estimate, routing layers   M5, M4 to M7
Leaf cluster                    24 sinks, 40 um
Slew at register clock pins     55 ps at SS            48.5 ps at SS
Skew bound                      35 ps at SS            25 to 28 ps at SS and FF
core_clk insertion, registers   about 250 ps at SS,    228 to 268 ps (SS),
                                at most 269 ps         140 to 167 ps (FF)
core_clk insertion, macros      register leaf depth    254 to 285 ps (SS),
                                                       160 to 181 ps (FF)
axi_clk insertion               about 150 ps at SS     107 to 125 ps (SS),
                                                       60 to 72 ps (FF)
=============================== ====================== ==========================

The slew aim is the 60 ps limit on clock pins at the typical corner less
the growth from typical to slow. The skew bound keeps every register on a
port path within the 42 ps (5% of the period) of the mean arrival that the
port budgets assume.

The 18 macros are not given a tree of their own. The tree builder would put
their 36 clock pins on a separate macro tree, balanced apart from the
registers, so the pins are taken off ``core_clk`` before the tree is built.
Afterwards every macro gets one BUFx12f leaf of its own, placed at its clock
pins and driven from the net that feeds the nearest register leaf whose
net carries no other macro leaf. Both
macro clocks then sit at the depth of the register leaves. A separate leaf
is needed because a macro clock pin loads 25 fF, as much as fifty register
clock pins. The macros come out 10 to 40 ps after the register mean. This
helps setup and costs hold into their inputs, and costs setup on their read
paths, which are timed with the derated 240 ps clock to output.

In release 2.1, 6,833 of the block's 11,805 registers sit behind 1,000
clock gates: 996 that synthesis infers, each for four to six registers, and
the four of the FTQ's update and bank registers, for 328 to 333 each
(``runs/power.rst``, section 4). The tree
builder treats each gated branch as a subtree, times the gate into it and
balances it against the free branches, so gated and free registers end
within the same skew bound. Gates are never copied. After the tree, the
constraints are read again with the tree marked as built, so the port
budgets count from the registers' mean arrival, and setup and hold are
repaired with the slow and fast corners loaded together.

11. The 8-lane derivative
=========================

11.1 Design
-----------

The derivative is the same RTL built with the define ``DRU_LANES_8``
(``CHECK_LANES`` = 8). It checks one fetch block a cycle. The interfaces
fetch1, enq1, update1 and decode1 are not built, and the four execute ports,
the commit port, the AXI4-Lite port, the clocks, the resets and the scan
ports are as in the 16-lane block. Function, pipeline, latencies, registers
and the 18 macros are those of release 2.1, and bits 7:0 of the ID register
read 8. The interface datasheet gives the ports and their ordering at this
size.

The derivative is signed off at the base grade only (core_clk 847 ps,
axi_clk 1,694 ps, shift 10 ns) under the sign-off configuration and limits
``pistachio_dru_8lane``, with the port budgets, IR limit and macro figure of
the 16-lane block. Its top module stays ``pistachio_dru``. It is built by the
same flow with ``make LANES=8``, in its own build folder and with its own
layout settings (``flow/settings_8lane.tcl``).

The workload at 8 lanes is the sustained stream of one block a cycle with
an execute redirect every 16 cycles. Each macro is then written every other
cycle, while the configured 1.6 mW a macro is the full-rate figure, so the
macro power and the IR drop that rests on it are conservative estimates.

11.2 Size
---------

The first 8-lane synthesis (run synth-8lane-1, ``runs/synthesis.rst``,
section 5) gives 38,773 standard cells, 8,778 flops and 6,511.6 um2 with
scan flops. This is 17.5% under the plan's estimate of about 47,000 cells
and 7,600 um2, which held the history ring and the FTQ control fixed and
halved the decode output logic. In the netlist the history ring loses one of
its two write ports a bit (-3,926 cells), the decode output's select logic
falls to a fifth (-2,653 beyond half) and the FTQ control loses the second
block's logic (-2,325). The planned size of the derivative is therefore
corrected to 38,773 cells and 6,511.6 um2. Nothing was added or removed to
approach the estimate.

11.3 Outline
------------

The outline follows the rule of the 16-lane block. With cell area
A_cells = 6,511.6 um2 (scan flops counted at their scan twins), macro area
A_macros = 4,213.4 um2, utilization u = 0.62, aspect 1.2 (height over die
width W) and core margin m = 1.08 um:

    (W - 2m)(1.2 W - 2m) = (A_cells + A_macros) / u = 17,298.4 um2

which gives W = 122.044 um. The core width W - 2m = 119.884 um is 2,220.07
sites of 0.054 um and the core height 1.2 W - 2m = 144.293 um is 534.42
rows of 0.270 um, each rounded to the nearest whole site and row. The frozen
outline is listed below.

============== ==============================================
Item           Frozen value
============== ==============================================
Die            122.040 x 146.340 um, 17,859.33 um2
Core           119.880 x 144.180 um (2,220 sites by 534 rows), 17,284.30 um2
Core margin    1.08 um on every side
Aspect         1.1991 (die height over width)
Utilization    62.05% at the floorplan
============== ==============================================

This is the RTL and outline freeze of the derivative. The die width, height
and area join its locked limits as goals.

11.4 Floorplan
--------------

The data flow is that of the 16-lane block, from the north pins through the
lanes to the east pins, from the west pins into the FTQ and from the south
pins into the arbiter. The macros take 24% of the core. Five four-tier
columns, as at 16 lanes, would stand 132 um high and leave a north band of
13 um for the lanes. The derivative instead keeps its columns three tiers
high under a lane band of 44 um that spans the whole width, and adds a
sixth column:

- From the west: a 10 um port band, three columns of update copies facing
  west (R0), then three columns of execute and decode copies facing east
  (MY). The third and fourth columns stand back to back. Every pin edge keeps
  a channel of 6 um, soft-blocked for the global placer.
- Tiers start 10 um above the core's south edge and are 3 um apart. The
  first column takes a fourth tier for the tenth update copy, and the fourth
  column holds two tiers.
- Bank b1 fills the lowest tier and the west of the second, bank b0 the
  rest, so that each bank's read and write nets stay within about 75 um by
  60 um. The decode copy of b0 sits on top, nearest the lanes.
- The macros end at x = 87.0 um and y = 101.1 um (132.1 um in the first
  column). The lane band, slot select and the decode output registers take
  the north band, and the east output pins sit at its east end. The strip of
  about 28 um east of the last channel holds the FTQ's record registers, the
  arbiter side and the AXI registers.

The columns are listed below, with x at the macro's lower left corner.

====== ============ ===== ========== =====================================================
Column Orientation  Tiers x (um)     Copies, lowest tier first
====== ============ ===== ========== =====================================================
1      R0           4     11.232     b1 u_meta1, b1 u_meta0, b0 u_meta1, b0 u_meta0
2      R0           3     25.920     b1 u_startpc, b1 u_snap, b0 u_snap
3      R0           3     40.608     b1 u_target, b0 u_startpc, b0 u_target
4      MY           2     49.248     b1 x_target, b1 d_snap
5      MY           3     63.936     b1 x_startpc, b0 x_target, b0 x_snap
6      MY           3     78.624     b1 x_snap, b0 x_startpc, b0 d_snap
====== ============ ===== ========== =====================================================

The tiers stand at y = 11.088, 42.096, 73.104 and 104.112 um.

The pins keep the sides, layers and order by interface of the 16-lane
block: 906 on the west edge, 364 north, 333 east and 405 south, 2,008 in
all. West and east pins are on M4 and M6, north and south pins on M3 and
M5, and no pin uses M7. The plan is written once by ``make LANES=8
pin-plan`` from the regions below, each bus together in bit order, and is
then committed (``flow/pins_8lane.txt``). Positions are in um from the
south end of a side edge or the west end of the north and south edges.

====== ============================================================ ==========
Edge   Interfaces in order, with their regions (um)                 Pins
====== ============================================================ ==========
West   repair 6-24, redirect 25-31, update0 33-88, enq0 90-140      906
East   decode_flush 4-9, decode0 100-142                            333
North  fetch0 30-100                                                364
South  exec0 to exec3 14-74, commit 74-77, core clock and reset     405
       77-79, scan 79-84, AXI clock and reset 84-86, s_axi 86-106
====== ============================================================ ==========

A third of the M7 tracks (636 of 1,907) is left to the top level in
regular full-height stripes, as at 16 lanes.

11.5 Bumps and power grid
-------------------------

The bump rule is unchanged. On this outline three rows and three columns of
bump centres fall inside, so the derivative has 9 bumps, 5 VDD and 4 VSS,
and the strip above y = 122.5 um (23.8 um) has no window. The top row has
one VSS bump between two VDD bumps.

The grid is that of the 16-lane block (rails, M5, M6 and M7 straps, macro
grids) except for M8 and M9, which are planned from the load of each bump:

- M8 carries VDD and VSS pairs of 1.6 um at an 8 um pitch up to 97 um above
  the core's south edge, and above it VSS straps of 2.0 um beside VDD straps
  of 1.2 um, so that VSS has the larger share in the north third, which the
  one VSS bump of the top row feeds.
- M9 carries VDD and VSS straps of 1.6 um each at an 8 um pitch over the
  whole core. With VSS favoured on M9 too (2.0 against 1.2 um), because VSS
  has four bumps against VDD's five, sign-off read VDD as the weaker rail
  (2.09% against 1.77% at peak, run first-pass-8lane). Its worst point lies
  beside the VDD bump at (67.5, 67.5), the most loaded VDD bump in the table
  below, so equal straps serve both rails best (2.00% and 1.82%, run
  ir-8lane-3).
- The macros, the densest load, sit low in the west, within reach of the VSS
  bumps at (22.5, 67.5) and (67.5, 22.5).

Each bump's load is listed below from the placed power of the global-routed
stage (run 8lane-2, the workload on that netlist at TT and 847 ps, the
macros at 1.6 mW), with each cell given to the nearest bump of each net. The
current is at 0.7 V.

========= ==== ================ ========== ======= ========== ==============
Bump      Net  Centre (um)      Area (um2) mW      mA at peak mA at 1.25 x
========= ==== ================ ========== ======= ========== ==============
(0, 0)    VDD  (22.5, 22.5)     3,555      12.55   17.93      22.41
(0, 1)    VSS  (22.5, 67.5)     4,590      18.85   26.92      33.65
(0, 2)    VDD  (22.5, 112.5)    4,331      10.07   14.39      17.99
(1, 0)    VSS  (67.5, 22.5)     4,468      12.78   18.26      22.83
(1, 1)    VDD  (67.5, 67.5)     4,050      15.74   22.49      28.11
(1, 2)    VSS  (67.5, 112.5)    5,872      14.86   21.23      26.54
(2, 0)    VDD  (112.5, 22.5)    2,655      4.94    7.06       8.82
(2, 1)    VSS  (112.5, 67.5)    2,943      6.18    8.83       11.04
(2, 2)    VDD  (112.5, 112.5)   3,282      9.36    13.38      16.72
========= ==== ================ ========== ======= ========== ==============

The total is 52.67 mW. The VSS bump at (67.5, 112.5) is the nearest VSS feed
for a third of the die but carries 14.9 mW, because the macros draw on the
lower VSS bumps. The most loaded bump is the VSS bump at (22.5, 67.5), which
feeds the macro block's west half.

The drop of each rail is estimated on the global-routed database before
routing (``make LANES=8 ir-report``), against an aim of 2.2% at peak. On
the committed grid it reads 2.06% on VDD and 1.95% on VSS, the finished
stage 2.04% and 1.93%, and sign-off 2.00% and 1.82% (2.50% at 1.25 times
peak), all from runs ir-estimate-8lane-3 and ir-8lane-3. The estimate used
to leave out the 18 macro clock leaves, which carry sign-off's worst points
and are joined to the grid only at the finished stage, so it read 20% under
the finished stage here and 8% under on the 16-lane block. It now joins
every cell first and reads within 1% of the finished stage at both sizes,
and 2 to 11% above sign-off (the derivative's run record, section 4).

11.6 Timing
-----------

The derivative closes at the base grade with the margins that release 2.1
keeps, as listed below (sign-off timing of run timing-8lane-3 and the
crossings of run handoff-8lane-1 on the hand-off netlist and SPEF).

============================== ============ ==============================
Figure                         Margin       Result
============================== ============ ==============================
Setup, func at SS              +15 ps       +16.3 ps
Hold at FF, both modes         +5 ps        +9.8 ps
Hold at SS, both modes         +5 ps        +18.9 ps
Port registers at SS           30 ps        16.5 ps of the mean
axi_clk to core_clk at SS      +15 ps       +36.8 ps setup, +37.5 ps hold
                                            at FF
core_clk to axi_clk at SS      +15 ps       +80.7 ps setup, +90.1 ps hold
                                            at FF
============================== ============ ==============================

The first pass met hold at FF by only +2.6 ps, because the layout tool's
own extraction read the macro write paths 4.7 ps more favourably than
sign-off's. The post-route ECO stage of the derivative now repairs on
sign-off's extraction (the derivative's run record, section 3).

12. Spare cells
===============

12.1 Design
-----------

From release 3.1 both builds carry groups of spare cells in their base
layers, so that a later functional fix can be made in metal and vias alone.
Such a change can add, move or remove no cell, tie and fill cells included,
so every cell and constant that a fix may need is placed in the base. The
spares are inserted by the layout flow after global placement (stage
``8b_spares``, ``flow/spares.tcl``), outside the synthesized netlist, whose
SHA-256 stays that of release 3.0. Their masters, grid pitch and reach are
settings of each build.

A full group holds the 16 cells listed below. The mix covers what a fix in
this block most often needs: an enable or mask on a lane flag or a valid, an
inversion, a two-input select, an equality bit, a stronger driver and a
register bit. Every master is one that synthesis and repair already use at
RVT, so the group takes no size that the flow avoids.

============ ==================== ======= ============================================
Role         Master               Count   Connection in the base
============ ==================== ======= ============================================
nand2, nor2  NAND2x1, NOR2x1      2 each  inputs on the group's tie-low, output open
inv          INVx1                2       input on the tie-low, output open
aoi22, oai22 AOI22x1, OAI22x1     1 each  inputs on the tie-low, output open
xor2, and2   XOR2x2, AND2x2       1 each  inputs on the tie-low, output open
buf          BUFx4                1       input on the tie-low, output open
dff          DFFHQNx1             2       D on the tie-low, CLK on the group's gated
                                          clock, QN open
icg          ICGx1                1       ENA and SE on the tie-low, CLK on the
                                          ``core_clk`` tree, GCLK to both flops
tielo        TIELOx1              1       drives every input of the group
tiehi        TIEHIx1              1       output open, a constant 1 for a fix
============ ==================== ======= ============================================

A gate-only group, placed in the macro pin channels, holds the eleven gates
and both ties but no flops or clock gate. Every spare instance and net
starts with ``spare_`` and is named by its group and role
(``spare_f12_nand2_0``, ``spare_c03_low``), by which the flow, the checks
and a later ECO find it.

The spare gates and ties carry dont_touch, so that repair neither sizes nor
removes them. The spare clock gate and flops carry none, because the tree
builder reconnects their clock pins and stops on a dont_touch cell. Clock
gates are outside repair's cell list and the gate drives its flops, so
nothing removes them. The spare flops are clocked registers in every
timing view without an exception, the tree is built and balanced with them
in place, and a fix that uses a flop leaves the tree's structure as it is.
With the enable low they draw no clock power beyond the gate's own clock
pin. Spares are off the scan chains and off ``scan_en`` (section 4).

12.2 Count and placement
------------------------

The spread rule is that every placed standard cell lies within 20 um
(Manhattan) of a group's centre. A square grid of pitch p leaves no point
farther than p from its nearest node, so the pitch must stay under the
reach less what legalization moves a group (1 um is kept), and 18 um is
used. The grid is centred in the core, and a node whose group would touch a
macro outline grown by its 1 um halo, or a macro pin channel, is moved off
by up to 3 um or dropped. Each inner pin channel gets one gate-only group
at the mid-height of every tier with a macro on both sides. The placeable
rows are then sampled, and any sample still out of reach gets a full group
at the nearest free spot. The counts are listed below (run spares-3.1).

=================================== =================== ===================
Figure                              16 lanes            8 lanes
=================================== =================== ===================
Grid nodes (centred, 18 um)         8 x 9, 13 dropped   7 x 8, 15 dropped
Full groups on the grid             59                  41
Full groups filling gaps            6 (north and south  1 (between two
                                    edge)               macro tiers)
Gate-only groups in channels        10 (3 channels)     11 (4 channels)
Groups, cells                       75, 1,170           53, 815
Spare area                          142.4 um2           97.3 um2
Utilization at the floorplan        62.14% to 62.76%    62.05% to 62.61%
Farthest routed cell from a group   19.4 um             18.9 um
=================================== =================== ===================

The spares take 1.4% of the synthesized standard-cell area at 16 lanes
(9,989 um2) and 1.5% in the derivative (6,512 um2). The
floorplan check adds their placed area to the netlist's for its
utilization figure, under the ceiling of 63%. ``runs/spares.png`` and
``runs/spares_8lane.png`` show where the groups lie.

12.3 Power
----------

Measured on the finished databases with their SPEF and the workload, the
spares draw 0.028 mW at 1.25 GHz in the 16-lane block and 0.017 mW in the
derivative (run power-3.1), almost all of it in the clock pins of the
spare clock gates. Their leakage is 0.1 uW. The budget is 0.2 mW at
1.25 GHz.

12.4 Use in a metal-only fix
----------------------------

A fix takes a spare input off its group's tie-low net and wires it to the
functional net, and wires the spare output to the load, in metal and vias
only. A constant 1, for an unused input of an AND or a spare clock gate's
enable, comes from the group's tie-high. A spare register takes its data
from the fix and its enable from the clock gate, whose clock is already on
the tree. Sign-off's ``frozen`` check then compares the fixed layout with
this release's database and holds its base layers unchanged. A function
put on spare flops is not scan-tested.
