.. ===========================================================================
.. verification.rst : testbench, mutants and coverage on the RTL
.. ===========================================================================

==============================
Verification of the full RTL
==============================

1. Runs
=======

The testbench was run by the sign-off command (``signoff run
signoff/pistachio_dru.toml --only lock,design,bench``, then ``--only
mutants`` and ``--only coverage``) on the RTL of commit c132778 with the
fixes of e58e538 and the testbench of 206df6e. The ten runs take 0.97 s
together in the simulator, and each ends in BENCH PASS. The workload run
prints ``FIGURE blocks_per_kcycle 2000`` and ``FIGURE check_lanes 16``.

2. Design faults found by the testbench
=======================================

The first runs failed on three faults of the RTL, each against the interface
datasheet:

- A repair did not restore the snapshot's own top, so a wrong-path pop and
  push left a stale entry below a repaired call. The restore now writes both
  entries.
- A replaced redirect was still offered in the cycle before the replacing
  winner reached the west register, and could transfer. The west port now
  withdraws the offer while a replacing flush is pending.
- Valid outputs stayed high in the first cycle of a reset, because the
  synchronous reset clears their registers only at the next edge. Every core
  and AXI valid and ready output is now masked by its domain's reset.

A fourth mismatch, the repaired top after a pop, was a gap of the
specification: only the snapshot's pointer and top are saved, so the entry
below may have been overwritten by a wrong-path block. The datasheet now
says so, and the model accepts any value read from such an entry.

3. Mutants and coverage
=======================

The results are listed below.

============================== ========== ============
Measure                        Result     Bar
============================== ========== ============
Mutants caught, all modules    28 of 30   26 of 30
Mutants caught, control logic  18 of 20   14 of 20
Line coverage                  100%       90%
Branch coverage                100%       90%
============================== ========== ============

Four mutants survive on the RTL of commit 2e1b206 (run ``--only mutants``
with the testbench of the next commit). None was proved equivalent by the
tool, so each is listed as a weakness with the reason no input sequence that
the interface datasheet allows reaches it:

====== ================================================ ===================================================
Mutant Change                                           Reason
====== ================================================ ===================================================
24     bit 2 of the age base inverted in the flush      it changes the drop only for a block in the north
       drop of the north port registers                 port registers at or behind the flush point or the
                                                        commit pointer, which needs commit to pass a block
                                                        that decode has not taken
28     bit 1 of the decode event difference stuck at 0  two redirect transfers are at least two core
                                                        cycles apart, so one axi_clk cycle sees at most one
93     the port 1 queue-index register always loads     its value is used only behind the port's valid bit
106    a decode candidate never replaces a held winner  a decode candidate is never older than a held
                                                        winner, since the pipeline behind a winner is
                                                        flushed and the window drops new bundles
====== ================================================ ===================================================

Mutants 28 and 106 point at logic that no allowed sequence reaches, and
they stay listed for that reason. The second bit of the decode event
difference is a margin of the design, not a case of the interface: the
arbiter transfers at most one redirect in two core cycles, and axi_clk is
core_clk divided by two, so the difference is never above one. It is a
weakness that a later release may remove by narrowing the difference to one
bit. The decode replacement of mutant 106 implements the general rule of
section 4.1 of the interface datasheet, under which any older candidate
replaces a held winner. A decode candidate is never older than a held winner,
because an execute redirect names a block that decode has already taken and
every block behind a winner is flushed. The comparison is therefore a
weakness that a later release may remove, with the rule of section 4.1
narrowed to execute candidates.

A directed section of run redirects places execute redirects on the block
just committed, with the next pair in the north port registers, across a
wrap of the age base, and a section of run ftq stalls the update ports
against the read-ahead; every run ends by checking that each committed block
was sent on the update ports.

4. Revision 2
=============

Revision 2 (release 1.1) makes the counters saturate and reads the revision
0x02 in ID. Its bench is the 1.0 bench with ``eco/saturating_counters/
tb.patch`` applied: the reference model reads ID 0x5044_0210 and caps every
counter at 0xFFFF_FFFF, and a new run, ``+test=saturate +seed=10``, drives
each counter from a written value below the top past it, through the ports.
The run covers the cases below.

- Each event count that the ports can make in one axi_clk cycle: 1 for the
  decode and execute counters, 1 to 8 for the dropped counter. Each step is
  read back exactly, below the top, at it, carried past it and held there.
- Byte writes (strobes 1010 and 0001) to a saturated counter, after which
  it counts from the written value.
- A write and events in one axi_clk cycle, after which only the written
  value is kept.
- A core reset alone with all three counters saturated (they stay there)
  and an AXI reset alone (they clear, then count).
- A read of ID and CTRL.

The 11 runs pass on the changed RTL (``make eco-bench``). With
``tb.patch`` alone on the 1.0 RTL, the saturation run fails with 92
mismatches, among them:

::

   MISMATCH cycle 18: read 000 returned 50440110, expected 50440210
   MISMATCH cycle 202: decode counter read 00000000 after events past the top, expected ffffffff
   BENCH FAIL

Under the sign-off command (``make eco-signoff-function``) the changed
bench covers 100% of lines (703) and branches (236), and catches 28 of 30
mutants and 18 of 20 in control logic. The survivors are 24, 28, 93 and
106 of the table above. Mutant 28 lies on a line that ``rtl.patch``
changed, but it mutates the event difference, not the saturation or the
ID, and the reason of the table holds.

The draw held no mutant of the saturation or ID logic, so 48 further
mutants of that logic were made in scratch copies of the changed RTL: the
carry stuck at 0 or 1, bits of the all-ones value inverted, the zero
extension inverted, sum and event bits stuck, ID bits 8, 9 and 14
inverted, and a write that adds or loses to the events of its cycle. The
saturation run catches every one that an input can reach. It misses only
bits 1 to 3 of the decode and execute event counts stuck at 0: bits 2 and 3
are constant, and bit 1 is mutant 28 and its execute twin. These mutants
were run once and are not a make target.

Two limits of the run are listed plainly. The ports cannot give the decode
and execute counters more than one event, or the dropped counter more
than eight, in one axi_clk cycle, and the bench does not reach inside the
block, so saturation by 2 or 3 and by 9 to 15 events is not simulated; the
proof of ``runs/eco.rst`` section 6 covers it. The run places its events
one or two core cycles before the write's axi_clk edge, since the datasheet
does not say to which cycle an event on that edge belongs.

5. Release 2.0
==============

From release 2.0 the saturation change is part of ``rtl/`` and ``tb/``, and
the bench is locked: ``tb/dru_ref_model.sv``, ``tb/dru_stimulus.sv`` and
``tb/pistachio_dru_tb.sv`` equal the locked copies (sign-off's lock check,
3 of 3 items). The only RTL change for timing, in ``dru_exec_in``, forms
both execute distances in parallel and lets ``commit_valid`` select
(``runs/closure.rst``, section 2.1); it changes no value in any cycle, and
the locked bench passes unchanged.

Under the sign-off command with the 1.25 GHz configuration (``signoff run
signoff/pistachio_dru_1250mhz.toml --only lock,design,bench,coverage,mutants``,
on the RTL and bench of commit 819bd8b, which the release commit keeps
unchanged), the 11 runs pass
(bench 15 of 15 items), coverage passes (3 of 3 items) and the mutants pass
their bars (2 of 2 items). The survivors are again 24, 28, 93 and 106, with
the reasons of section 3; the draw gave no new survivor. The release run
gave the same result in both configurations (``runs/release.rst``).

6. Release 2.1
==============

Release 2.1 changes the layout flow only. No file of ``rtl/`` or ``tb/``
differs from release 2.0 (commit 9b239d3), so every port keeps its 2.0
value in every cycle by construction, and no output comparison against
9b239d3 is needed. The synthesis script is unchanged as well, so the
synthesized netlist of release 2.1 equals that of release 2.0 byte for
byte (61,484 cells, 11,805 registers, SHA-256 29ff7def... in both release
runs). The proofs of the synthesized and routed netlists against the RTL and
the sign-off's function checks ran again in the release run of 2.1 and
passed: 11 of 11 bench runs (15 of 15 items), coverage 100% of lines and
branches, and mutants 28 of 30 and 18 of 20 with the survivors 24, 28, 93
and 106 of section 3.

The four-state reset simulation now takes its core_clk period from the flow
grade, as the testbench does (``+period_ns``, 0.800 ns at 1.25 GHz), where
it ran at 847 ps before. Its clock is high for half the period and outputs
are read a fifth of a period after the falling edge. Without ``+period_ns``
the bench stops at time 0 with ``XPROP FAIL: no +period_ns given``, and the
check fails for want of a verdict. At 800 ps the RTL run gave 3,648 core and
1,115 AXI samples with no unknown output, and the damaged RTL copy is still
rejected (``make xprop-sim-damaged``).

7. The 8-lane derivative
========================

7.1 Bench
---------

The bench takes its size from the define ``DRU_LANES_8``, the same define
that selects the 8-lane RTL, and not from the RTL's package, so that the ID
register is checked against a lane count of its own. In the 8-lane build the
bench has no ``fetch1_``, ``enq1_``, ``update1_`` or ``decode1_`` signals.
It offers one bundle and one enqueue a cycle, drives one update ready and
one decode ready, and the model sees index 1 of every port pair as idle.
The model expects ID 0x5044_0208 and fetch ready 01 in the first cycle out
of reset, and it checks ``enq1_ready`` only at 16 lanes. The 8-lane bench is
built and run by ``make LANES=8 BUILD=build/8lane bench`` in
``build/8lane/tb``, at the base grade's 0.847 ns, and ``make bench`` keeps
the 16-lane bench in ``build/tb`` at the flow grade's 0.800 ns. A change of
the lane count rebuilds the bench.

The first 8-lane run of ``+test=ftq +seed=6`` failed on a limit of the
bench, not of the RTL:

::

   MISMATCH cycle 1088: 5 committed blocks not sent on the update port after a stall
   BENCH FAIL

After each update stall the run stops commit and gives the update port 40
cycles to send every committed block. A single update port sends one block a
cycle, and in the failing round 5 blocks were still owed when the 40 cycles
ended. The bench now gives one port 80 cycles and keeps 40 for two. With that
limit the largest backlog at the stop was 44 blocks at 8 lanes and 75 at 16
lanes.

========================= ================= =================
Update drain limit        Run ftq, 8 lanes  Run ftq, 16 lanes
========================= ================= =================
40 cycles (release 2.1)   BENCH FAIL        BENCH PASS
80 cycles with one port   BENCH PASS        unchanged, 40
========================= ================= =================

Run redirects has a section that only the 8-lane build runs. An execute
redirect goes on the block that decode has just taken while the decode
candidate of a block one to seven blocks younger, at least eight blocks from
the age base, arbitrates in the same cycle or one cycle later against the
held execute winner. The execute redirect is older and must win. The section
repeats until both timings have met at every value of age-base bits 4:2. At
16 lanes run stalls meets this case at random, and the section is left out
there so that the 16-lane runs keep the stimulus of release 2.1.

7.2 Runs
--------

The 11 runs were run by the sign-off command (``signoff run
signoff/pistachio_dru_8lane.toml --only lock,design,bench --out
build/signoff/bench8``) on the bench of commit d5eb596 and the RTL of
release 2.1. Lock (2 of 2 items), design (14 of 14) and bench (15 of 15)
pass, and the runs take 0.73 s together in the simulator. The results are
listed below.

===================== ====== ======= ======= ======== ======== =========
Run                   Cycles Fetched Decoded Decode   Execute  Result
                                             redirect redirect
===================== ====== ======= ======= ======== ======== =========
workload              2,350  1,825   1,543   1        141      BENCH PASS
random, seed 1        6,590  3,130   2,318   276      266      BENCH PASS
random, seed 2        6,590  3,250   2,443   261      230      BENCH PASS
stalls, seed 3        5,106  1,174   790     142      79       BENCH PASS
errors, seed 4        3,778  1,629   1,554   77       0        BENCH PASS
redirects, seed 5     8,216  5,285   4,357   346      145      BENCH PASS
ftq, seed 6           4,994  2,059   1,905   109      37       BENCH PASS
core_reset, seed 7    1,404  891     646     55       48       BENCH PASS
axi_reset, seed 8     1,272  893     713     59       34       BENCH PASS
axi, seed 9           1,724  1,047   848     63       43       BENCH PASS
saturate, seed 10     1,950  1,652   1,617   8        8        BENCH PASS
===================== ====== ======= ======= ======== ======== =========

The workload is the sustained stream of one block a cycle with an execute
redirect every 16 cycles, and it prints the lines below, so
``blocks_per_kcycle_per_8_lanes`` is 1000 * 8 / 8 = 1,000 against the goal
of at least 1,000.

::

   FIGURE blocks_per_kcycle 1000
   FIGURE delivered_blocks_per_kcycle 687
   FIGURE check_lanes 8

Run core_reset applies four core resets and run axi_reset four AXI resets,
each alone in mid-traffic, and each drives an access in the first cycle out
of reset. Run redirects made 42 meetings of execute and decode candidates
in the new section, 21 of each timing, over 3,469 cycles. Run saturate made
every event size (1 for the decode and execute counters, 1 to 8 for the
dropped counter) in 72 exact counter reads.

7.3 Comparison with the 16-lane bench of release 2.1
----------------------------------------------------

At 16 lanes the changed bench must check exactly what the bench of release
2.1 checked. ``make bench-compare`` builds the bench of b38742c and the
bench of the work tree, both on the RTL of b38742c taken by ``git
archive``, runs the 11 runs of ``design.json`` with each at 0.800 ns, once
as they are and once with the model's trace (``+trace``, a line for every
checked fetch, winner, repair and counter event), and compares every line
that they print except the simulator's own. The script is
``tests/bench_compare.py``, and it exits 1 when a transcript differs and 2
when a run cannot be compared.

On the bench of d5eb596 all 22 transcripts are equal, 334,627 lines in all,
and the workload prints ``FIGURE blocks_per_kcycle 2000``,
``FIGURE delivered_blocks_per_kcycle 1375`` and ``FIGURE check_lanes 16`` in
both. ``make bench-compare-damaged`` builds a copy of this bench from which
the repair check of the model is removed. Each of its 22 runs still ends in
BENCH PASS, and the comparison fails on every transcript, as it must:

::

   workload (plain) differs first at line 4:
     reference: test workload seed 1: 2350 cycles, ... flushes 142, repairs 142, ...
     candidate: test workload seed 1: 2350 cycles, ... flushes 142, repairs 0, ...
   bench comparison: 0 of 22 transcripts equal  FAIL
   bench comparison, damaged bench: rejected as expected  PASS

The damaged target passes only on exit 1 of the comparison. Both targets are
in CI. On this machine, with layouts running beside them, the comparison took
38 to 63 s from an empty folder and the damaged case 19 to 34 s with the
release bench already built. The sign-off command's bench check also passes
at 16 lanes on d5eb596 (``--only lock,design,bench --out
build/signoff/bench16``, 15 of 15 items).

7.4 Mutants and coverage
------------------------

Mutants and coverage were run on the bench of d5eb596, one set at a time
with ``-j 4``: ``signoff run signoff/pistachio_dru.toml --only
mutants,coverage -j 4 --out build/signoff/mut16`` and ``signoff run
signoff/pistachio_dru_8lane.toml --only coverage,mutants -j 4 --out
build/signoff/mut8``. The results are listed below.

============================== ============= ============= ==========
Measure                        16 lanes      8 lanes       Bar
============================== ============= ============= ==========
Mutants caught, all modules    28 of 30      28 of 30      26 of 30
Mutants caught, control logic  18 of 20      18 of 20      14 of 20
Line coverage                  100%, 704     98.41%, 681   90%
                               of 704        of 692
Branch coverage                100%, 238     98.72%, 231   90%
                               of 238        of 234
Mutant set, coverage           239 s, 24 s   212 s, 24 s
============================== ============= ============= ==========

At 16 lanes the survivors are 24, 28, 93 and 106, those of release 2.1
(section 3), so the draw is the same and every mutant that release 2.1
caught is caught.

The first 8-lane set, on the bench of 87ab9cf, caught 27 of 30 and 18 of 20.
Its survivor 20 holds bit 3 of the age base at 1 where the distance of the
decode candidate is formed, so that a decode candidate up to seven blocks
younger than an execute candidate looks older. At 16 lanes the
same mutant is caught by run stalls. The new section of run redirects
(section 7.1) catches it at 8 lanes. A copy of the RTL with that change,
built once in ``build/8lane`` and not a make target, fails run redirects
with 28 mismatches, the first of them below, and the sign-off set of d5eb596
lists the mutant as caught by ``test=redirects,seed=5``.

::

   MISMATCH cycle 3091: flush point 48.2, expected 46.7
   MISMATCH cycle 3092: redirect 48.2 source 0 target 1c6afb6d2c49, expected 46.7 source 1 target 0784d58e1dc1

The four survivors at 8 lanes are the mutants of release 2.1's survivors
on the same expressions, and each keeps the reason of section 3:

======= ======== ============================================= ===================================
8 lanes 16 lanes Change                                        Reason
======= ======== ============================================= ===================================
18      24       bit 2 of the age base inverted in the flush   as for 24: needs commit to pass a
                 drop of the north port registers              block that decode has not taken
23      28       bit 1 of the decode event difference stuck    as for 28: at most one redirect
                 at 0                                          transfer in an axi_clk cycle
93      93       the port 0 queue-index register always loads  as for 93: the value is used only
                                                               behind the port's valid bit
108     106      a decode candidate never replaces a held      as for 106: a decode candidate is
                 winner                                        never older than a held winner
======= ======== ============================================= ===================================

At 8 lanes mutant 93 lies on port 0, the only port. The queue index of the
north port registers feeds the flush drop, the read of the decode copy and
its forwarding compare, and the slot-select register. Each use is gated by
the port's valid bit, by the keep bit behind it or, for the history pointer
that the read returns, by the valid bit of the ring write.

The 11 lines and 3 branches not covered at 8 lanes need two blocks in one
cycle, and no input of the 8-lane build reaches them:

============================ ===================================================
Place                        Reason
============================ ===================================================
``dru_ftq.sv`` 682 to 692    a kept update block moves down only while another
(lines, and the if branch)   port transfers, and with one output register a
                             kept block and a transfer never meet
``dru_ftq.sv`` 698 (else)    the arriving block always lands in output register
                             0 when register 0 is free
``dru_decode_out.sv`` 243    a loaded buffer entry always takes the one incoming
(else)                       block
============================ ===================================================

7.5 Not run
-----------

The 8-lane netlist does not exist yet, so gate-level runs, equivalence and
every check of the layout were not run for the derivative. The sign-off
configuration of the derivative reads a copy of the 16-lane bump map in
place of its own, which the layout flow will generate. No check of the
groups run here reads it. The runs in this section took place on the RTL of
release 2.1; no run of the 8-lane build showed a fault of the RTL.

8. Reset and scan simulations of both builds
============================================

The four-state reset run and the scan shift run build for the size that
make selects. With ``LANES=8`` each file list begins with the line
``+define+DRU_LANES_8``, which the drivers write from their ``--define``
argument (``RTL_DEFINES``), so the package, the RTL and the benches are
compiled as the 8-lane derivative. At that size the benches leave out the
fetch1, enq1, update1 and decode1 ports and send one block a transfer. The
reset bench checks every ready and valid output that the build has, and a
driver stops with exit 2 when a netlist has the ports of the other size.
The reset run takes the flow grade's period, which the 8-lane build already
had as its base grade.

8.1 Runs
--------

Each target below was run on commit 7809b80 in its own build folder, one
after the other, at four threads. The times are wall times of the make
command, with the netlists already built.

========================================= ============ ============
Target                                    16 lanes     8 lanes
========================================= ============ ============
``make xprop-sim xprop-sim-damaged``      1.42 s, pass 1.14 s, pass
``make scan-sim scan-sim-damaged``        8.82 s, pass 5.82 s, pass
Netlist of ``16_finish``, from the RTL    4 min 56 s   3 min 01 s
========================================= ============ ============

The netlists were built with the target ``build/verif2/final/pistachio_dru.v``
(``build/8lane/verif2/...`` at 8 lanes), which runs synthesis, the layout
stages 1 to 16 and the netlist writer, but not the picture or the bump map
of ``make route``. The figures of the runs are given in the following
table.

========================================= ================ ================
Figure                                    16 lanes         8 lanes
========================================= ================ ================
core_clk period of the reset run          0.800 ns         0.847 ns
Core outputs checked after reset          16               12
AXI outputs checked after reset           5                5
Core samples, RTL and synthesized         3,648, 0 unknown 2,772, 0 unknown
AXI samples, RTL and synthesized          1,115, 0 unknown 1,130, 0 unknown
Damaged RTL copy, unknown core samples    22               28
Scan chains shifted                       16               16
Scan flops shifted                        11,801           8,774
Chain lengths                             737 and 738      548 and 549
Bits unloaded and compared                12,855           9,834
Chain with a flop left out, checks failed 1 of 6           1 of 6
Chain cut by a constant, checks failed    4 of 6           4 of 6
========================================= ================ ================

The 16-lane figures equal those of the benches before the change (3,648
and 1,115 samples, 22 unknown in the damaged copy, 11,801 flops and 12,855
bits), and the same outputs are checked. At 8 lanes the damaged RTL copy
fails on ``redirect_valid`` and ``repair_valid``, and the two damaged
netlists fail as below.

::

   chains hold all 8774 scan flops of the netlist                   FAIL
   scan shift, bypass chain: rejected as expected  PASS
   chain  0  length  241  inverting mixed  bits   922  mismatches   456  FAIL
   scan shift, cut chain: rejected as expected  PASS

8.2 The 8-lane build before the change
--------------------------------------

The benches and drivers of commit 1fba8da were run by hand on the 8-lane
build, with the commands that ``make LANES=8`` gives. The results are
listed below against those of 7809b80.

======================== ======================================= ====================
Run                      Benches of 1fba8da                      Benches of 7809b80
======================== ======================================= ====================
Reset run, RTL           pass, but on the 16-lane RTL, because   pass, 8-lane RTL,
                         the file list had no define (16 outputs 12 outputs
                         and 3,648 samples)
Reset run, synthesized   no verdict: the traffic waits on        pass
                         ``enq1_ready``, which the netlist does
                         not have; stopped after 120 s
Scan shift, routed       pass, with the port 1 signals left      pass
                         unconnected
======================== ======================================= ====================

The reset bench now stops after its run length and 2,000 more core cycles,
so a transfer that is never accepted ends in a verdict. A scratch copy of
the bench whose fetch transfer is never accepted printed ``XPROP FAIL: the
run did not end within 2200 core cycles`` and exited 1. The new checks were
also given bad inputs once by hand. The 16-lane routed netlist with
``--define DRU_LANES_8``, and the 8-lane routed and synthesized netlists
without it, stop with ``has the ports of 16 lanes, not 8`` (or the reverse)
and exit 2. An 8-lane reset run given a file list without the define line
fails the check ``bench built for 8 lanes, as the defines select`` and
exits 1.

8.3 Limits
----------

The runs leave the following unchecked.

- The reset run of the 16-lane block is at 800 ps only, although that
  database is also signed off at the base grade.
- The list of outputs checked after reset is written in the bench. No run
  compares it with the ports of the RTL, so a control output added later
  is checked only once the bench names it.
- A flop left out of a chain is caught only by the total of scan flops,
  because the shortened chain still lies within the allowed lengths.
- ``make ci`` runs the 16-lane build alone. The 8-lane targets above were
  run by hand and are not part of CI.
- The timing, routing and checks of the 8-lane layout were not looked at.
  Only its netlist was simulated.

9. Release 3.2
==============

9.1 Directed run
----------------

Run ``held_and_valids`` (seed 11) holds three directed cases, each also
callable alone as ``held_exec``, ``held_exec_transfer`` and
``axi_reset_valids``. The first two follow the cases of the interface
datasheet's sections 1, 4.1 and 5.2 cycle by cycle from the fetch of the
block: a decode redirect on an unconditional ``bclr`` held with
``redirect_ready`` low (block 2, slot 5) or transferring (block 3, slot 3),
and an execute redirect at the same position. They check each flush and its
point, the withdrawal of the decode offer, the execute offer with its
source and target, the repair two cycles after each transfer, and the exact
rise of CNT_DECODE, CNT_EXEC and CNT_DROPPED. The third leaves a CTRL write
and an ID read with their responses pending and lowers ``axi_rst_n``
between two axi_clk edges, 0.45 and 1.3 core periods after an edge; both
valids must be low just after the fall and before every axi_clk edge while
the pin is low, and the registers must answer normally after the release.
The bench's AXI master no longer asks for a response that falls due after
``axi_rst_n`` has fallen.

Run bench-held-exec-3.2: on the RTL of release 3.1 each case fails at 16
and at 8 lanes, the held cases on the missing second flush and the AXI case
on both valids high just after the fall of ``axi_rst_n``; with the fix every
run passes at both lane counts. The first mismatches of the joined run on
the RTL of release 3.1 at 16 lanes:

::

   MISMATCH cycle 58: held execute case, cycle 7: decode_flush_valid 0 at 2.5, expected 1 at 2.5
   MISMATCH cycle 58: held execute case, cycle 7: redirect offer 2.5 source 0 target 29f49015df6f, expected none
   MISMATCH cycle 59: held execute case, cycle 8: redirect offer 2.5 source 0 target 29f49015df6f, expected 2.5 source 1 target 000000123456

The reference model already ranked an
execute redirect ahead of a held decode winner at one position, in the
winner's transfer cycle too, and is unchanged. The three cases were first
three runs; sign-off allows twelve, so they became one (run
bench-one-run-3.2), which fails on the RTL of release 3.1 at both lane
counts and passes with the fix.

Weaknesses of the directed run: each case is one position and one port,
with commit held off; the valids are sampled just after the fall and 0.1
core period before each axi_clk edge, not continuously; and the
valid-low rule is checked in this run alone, not on every AXI reset of the
other runs.

9.2 Comparison with the release 2.1 bench
-----------------------------------------

The RTL is no longer release 2.1's, so ``make bench-compare`` now builds
both benches on a copy of release 2.1's RTL and macro model and runs the
eleven runs of release 2.1's design file, all written by ``make
bench-release-copy`` into ``tests/cases/release_2.1`` and checked against
their checksums (run bench-compare-3.2): 22 of 22 transcripts equal, and
the damaged bench rejected.

9.3 Mutants and coverage
------------------------

From the release run release-3.2, on the bench of 966b354:

============================== ============= ============= ==========
Measure                        16 lanes      8 lanes       Bar
============================== ============= ============= ==========
Mutants caught, all modules    28 of 30      28 of 30      26 of 30
Mutants caught, control logic  18 of 20      18 of 20      14 of 20
Line coverage                  100%          98.41%        90%
Branch coverage                100%          98.72%        90%
============================== ============= ============= ==========

At 8 lanes the survivors are 19, 24, 93 and 108, the changes of release
3.1's 18, 23, 93 and 108 (section 7.4) under the numbers of the new
netlist, with the same reasons. At 16 lanes they are 25, 29, 93 and 106, the changes of release 3.1's 24,
28, 93 and 106 (section 3) under the new netlist's numbers, with the same
reasons. Mutant 106 (8 lanes: 108) holds the held comparison's term for a
decode candidate at 0. On the new term for an execute candidate at a held
decode winner's position the draw has one mutant, 17 (8 lanes: 18), which
holds its decode-winner condition at 1 and is caught by runs axi and
random. No mutant of the draw removes the term, so the mutants do not
measure the directed run's hold on it; the run's failure on the RTL of
release 3.1 does.
