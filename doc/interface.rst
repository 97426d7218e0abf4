.. ===========================================================================
.. interface.rst : ports, registers and ordering rules
.. ===========================================================================

=================================
Pistachio-DRU interface datasheet
=================================

This datasheet describes register revision 0x02, the current revision,
built by the sources of this repository (release 3.2). Section 8.1 lists
the revisions.

1. Conventions
==============

Every address field carries effective-address bits 48:2 as a 47-bit word
address, so a field named ``pc[46:0]`` holds EA[48:2]. A fetch block is 32
bytes of 8 instruction slots. Bits 2:0 of a word address are the slot, and
bits 46:3 are the block base.

A queue index is 8 bits: bits 6:0 select one of the 128 FTQ entries and bit
7 is the wrap bit. Two queue indices are compared by their 8-bit distance
from the *age base*, which is the commit pointer minus one. A position is a
queue index and a slot. Position A is older than position B when A's
distance is smaller, or the distances are equal and A's slot is smaller.
Where an execute redirect and a decode redirect name the same position, the
execute redirect counts as the older one. Among execute ports that name the
same position, the lower port number counts as older.

Every interface is valid/ready. A transfer happens on a rising core_clk
edge (axi_clk for ``s_axi_``) where valid and ready are both high. A
transfer, or a winner being registered, on the rising edge that ends cycle
c happens in cycle c. Senders keep an offer stable until its transfer,
except on the ports named in section 7, which may replace or withdraw an
offer. Receivers sample only on a transfer.

Where a port pair has suffixes 0 and 1, port 1 carries the younger block:
port 1 may be valid only while port 0 is valid, and its ready may only be
high while port 0's ready is high, so a block on port 1 never transfers
without the block on port 0. When port 0 transfers alone, the block on
port 1 moves to port 0 in the next cycle.

With 8 check lanes (the ``DRU_LANES_8`` build) the ports ``fetch1_``,
``enq1_``, ``update1_`` and ``decode1_`` are not built. Section 9 describes
that build.

2. Ports
========

The ports of the 16-lane build are listed below by edge. Directions are seen
from the block.

2.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below.

============== ===== ===== ==========================================================
Port           Dir   Width Description
============== ===== ===== ==========================================================
core_clk       in    1     Core clock, 1.18 GHz, all macros
axi_clk        in    1     AXI4-Lite clock, core_clk divided by two, rising edges aligned
core_rst_n     in    1     Core reset, active low, asynchronous assertion
axi_rst_n      in    1     AXI reset (ARESETn), active low, asynchronous assertion
scan_en        in    1     Scan shift enable, also the test enable of every clock gate
scan_in        in    16    Scan chain inputs
scan_out       out   16    Scan chain outputs, driven low in the RTL until chains are stitched
============== ===== ===== ==========================================================

2.2 North: fetch bundles
------------------------

The two fetch bundle ports carry consecutive blocks. ``fetch0_`` and
``fetch1_`` have the same fields.

==================== ===== ===== ==========================================================
Port                 Dir   Width Description
==================== ===== ===== ==========================================================
fetchN_valid         in    1     Bundle offered
fetchN_ready         out   1     Bundle accepted when valid is high
fetchN_instr         in    256   Slot i at bits 32i+31:32i, slot 0 first in memory
fetchN_pc            in    47    Word address of the entry instruction; bits 2:0 are the entry slot
fetchN_qidx          in    8     Queue index of the block
fetchN_pred_taken    in    1     The block leaves by a predicted-taken branch
fetchN_pred_slot     in    3     Slot of that branch, at or after the entry slot
fetchN_pred_target   in    47    Predicted target of that branch
==================== ===== ===== ==========================================================

The branch kind is taken from the instruction itself by predecode, so no
predicted kind is sent with the bundle. ``fetch1_qidx`` equals
``fetch0_qidx + 1`` whenever both are valid.

2.3 West: predictor enqueue
---------------------------

Each enqueue port carries the five words of one block, which the FTQ writes
at its tail. ``enq0_`` holds the older block of a cycle.

==================== ===== ===== ==========================================================
Port                 Dir   Width Description
==================== ===== ===== ==========================================================
enqN_valid           in    1     Block offered
enqN_ready           out   1     Block accepted when valid is high
enqN_startpc         in    64    Start-PC word: bits 46:0 start PC, bits 63:47 block flags
enqN_target          in    64    Target word: bits 46:0 predicted target, 48:47 kind, 63:49 free
enqN_snap            in    64    Snapshot word: see table below
enqN_meta0           in    64    Predictor training metadata, not interpreted
enqN_meta1           in    64    Predictor training metadata, not interpreted
==================== ===== ===== ==========================================================

The snapshot word holds the predictor's history and return-stack state at the
start of the block, as listed below. The block flags, the kind field of the
target word and both metadata words are stored and returned unchanged.

========= ========= ============================================================
Bits      Field     Meaning
========= ========= ============================================================
9:0       hist_ptr  Ring position at which this block's history bit is written
14:10     stack_ptr Return-stack pointer: number of entries modulo 32
61:15     stack_top Return-stack top, the entry at stack_ptr - 1
63:62     spare     Stored, not interpreted
========= ========= ============================================================

``hist_ptr`` advances by one from each block to the next on a path, and the
first block after a repair takes ``repair_hist_ptr``.

2.4 West: redirect and repair
-----------------------------

The redirect port sends the oldest redirect to fetch and the predictor. The
repair port follows it with the repaired history and return-stack state.

====================== ===== ===== ==========================================================
Port                   Dir   Width Description
====================== ===== ===== ==========================================================
redirect_valid         out   1     Redirect offered
redirect_ready         in    1     Redirect taken by fetch and the predictor
redirect_target        out   47    Word address at which fetch restarts
redirect_qidx          out   8     Queue index of the redirecting block
redirect_slot          out   3     Slot of the redirecting instruction
redirect_source        out   3     0 decode, 1 to 4 execute ports 0 to 3
repair_valid           out   1     Repair offered
repair_ready           in    1     Repair taken by the predictor
repair_qidx            out   8     Queue index of the redirect that this repair follows
repair_slot            out   3     Slot of that redirect
repair_hist_ptr        out   10    Ring position for the next block's history bit
repair_hist_bits       out   64    Newest 64 history bits, bit 0 the newest
repair_stack_ptr       out   5     Repaired return-stack pointer
repair_stack_top       out   47    Repaired return-stack top
repair_pred_target     out   47    Predicted target of the redirecting block as enqueued
====================== ===== ===== ==========================================================

2.5 West: predictor update
--------------------------

The update ports return the words of committed blocks in order, with the
outcome that the block recorded. ``update0_`` holds the older block.

======================= ===== ===== ==========================================================
Port                    Dir   Width Description
======================= ===== ===== ==========================================================
updateN_valid           out   1     Committed block offered
updateN_ready           in    1     Block taken; its FTQ entry is freed
updateN_qidx            out   8     Queue index of the block
updateN_startpc         out   64    Start-PC word as enqueued
updateN_target          out   64    Target word as enqueued
updateN_snap            out   64    Snapshot word as enqueued
updateN_meta0           out   64    Metadata word 0 as enqueued
updateN_meta1           out   64    Metadata word 1 as enqueued
updateN_mispredict      out   1     A redirect was issued on this block
updateN_exit_slot       out   3     Slot of the last such redirect, 0 without one
updateN_exit_taken      out   1     That redirect's branch was taken, 0 without one
======================= ===== ===== ==========================================================

2.6 South: execute redirects and commit
---------------------------------------

Four execute ports report resolved branches that disagree with the
prediction. The commit port moves the commit pointer.

=================== ===== ===== ==========================================================
Port                Dir   Width Description
=================== ===== ===== ==========================================================
execN_valid         in    1     Redirect offered, N = 0 to 3
execN_ready         out   1     Redirect accepted; high in every cycle out of core reset
execN_qidx          in    8     Queue index of the block
execN_slot          in    3     Slot of the branch
execN_taken         in    1     Resolved direction
execN_target        in    47    Correct next fetch address (the fall-through when not taken)
execN_kind          in    2     0 other, 1 call, 2 return, 3 return and call
commit_valid        in    1     New commit pointer offered
commit_ready        out   1     Accepted; high in every cycle out of core reset
commit_qidx         in    8     Queue index of the oldest block not yet committed
=================== ===== ===== ==========================================================

2.7 South: AXI4-Lite
--------------------

The register port is an AXI4-Lite slave on axi_clk with 12-bit addresses and
32-bit data. The protection fields are not used and not built.

================ ===== ===== ==================================================
Port             Dir   Width Description
================ ===== ===== ==================================================
s_axi_awvalid    in    1     Write address valid
s_axi_awready    out   1     Write address ready
s_axi_awaddr     in    12    Write address, byte address of a 32-bit register
s_axi_wvalid     in    1     Write data valid
s_axi_wready     out   1     Write data ready
s_axi_wdata      in    32    Write data
s_axi_wstrb      in    4     Byte strobes
s_axi_bvalid     out   1     Write response valid
s_axi_bready     in    1     Write response ready
s_axi_bresp      out   2     OKAY (0) or SLVERR (2)
s_axi_arvalid    in    1     Read address valid
s_axi_arready    out   1     Read address ready
s_axi_araddr     in    12    Read address
s_axi_rvalid     out   1     Read data valid
s_axi_rready     in    1     Read data ready
s_axi_rdata      out   32    Read data
s_axi_rresp      out   2     OKAY (0) or SLVERR (2)
================ ===== ===== ==================================================

2.8 East: checked bundles to decode
-----------------------------------

The east ports carry the masked blocks in queue order, and the flush that
tells decode to discard the wrong path.

==================== ===== ===== ==========================================================
Port                 Dir   Width Description
==================== ===== ===== ==========================================================
decodeN_valid        out   1     Block offered
decodeN_ready        in    1     Block taken by decode
decodeN_instr        out   256   Instructions; slots outside the mask read as zero
decodeN_mask         out   8     Slots that decode must execute, bit i for slot i
decodeN_pc           out   47    Entry word address of the block, as fetched
decodeN_qidx         out   8     Queue index of the block
decode_flush_valid   out   1     One-cycle flush, taken by decode in that cycle; no ready
decode_flush_qidx    out   8     Queue index of the flush point
decode_flush_slot    out   3     Slot of the flush point
==================== ===== ===== ==========================================================

3. Checking a block
===================

3.1 Valid slots
---------------

The valid slots of a bundle run from its entry slot (``pc[2:0]``) through its
predicted-taken slot, or through slot 7 when no branch is predicted taken.
Only valid slots can raise an error, change the return stack or the history,
or reach decode. Fetch never offers a predicted-taken slot before the entry
slot.

3.2 Predecode
-------------

Predecode reads the primary opcode in bits 31:26 of each slot. The branch
forms are listed below. Bit 0 is LK and bit 1 is AA, the BO field is bits
25:21 (bit 25 is BO bit 0), and the extended opcode of opcode 19 is bits 10:1.

=========== ====== =========== ================= ===============================
Form        Opcode Ext. opcode Displacement      Unconditional when
=========== ====== =========== ================= ===============================
b           18                 bits 25:2 (LI)    always
bc          16                 bits 15:2 (BD)    BO = 1z1zz (bits 25 and 23 set)
bclr        19     16                            BO = 1z1zz
bcctr       19     528                           never flagged
bctar       19     560                           never flagged
=========== ====== =========== ================= ===============================

The direct target of b and bc is the sign-extended displacement added to the
slot's word address, or taken alone when AA is 1, modulo 2^47. The link
address of a slot is its word address plus one (PC+4).

3.3 Errors
----------

Each valid slot can raise the four errors below. Each kind has an enable bit
in CTRL; a disabled kind is never raised. The redirect target and the
history bit of each kind are given in the same table.

============= ====================================================== ================== =======
Error         Raised when                                            Redirect target    Taken
============= ====================================================== ================== =======
unconditional an unconditional b, bc or bclr that is not the         direct target      1
              predicted-taken slot                                   (bclr: stack top)
target        the predicted-taken slot holds b or bc and its direct  direct target      1
              target differs from the predicted target
return        the predicted-taken slot holds bclr and the predicted  stack top          1
              target differs from the return-stack top
not a branch  the predicted-taken slot holds no branch of any form   link address       0
============= ====================================================== ================== =======

A predicted-taken bcctr or bctar is never an error, since its target is not
known before execution. The oldest error of a block is the one in its lowest
slot. Where the two blocks of a cycle both have errors, the error of the
older block is the decode candidate.

3.4 Exit, return stack and history
----------------------------------

The exit of a block is its oldest error slot, or else its predicted-taken
slot, or else none. The block changes the return stack once, at its exit, and
only when the exit is taken (every kind but "not a branch"). A taken exit
that is a bclr pops, and then a taken exit with LK = 1 pushes its link
address, so bclrl replaces the top. The stack holds 32 entries of 47 bits,
and its pointer wraps.

The return-stack top that a lane compares with includes the exit of every
older block: the other block of the same cycle and every block checked
before it. The history holds one bit per fetch block in a 1,024-bit ring.
Block j writes its bit at the ``hist_ptr`` of its snapshot word. The bit is
1 when the block's exit is taken and 0 otherwise. With the not-a-branch check
disabled, a predicted-taken slot that holds no branch is still the exit, and
its bit is 1 as predicted. With 128 blocks in flight,
896 older bits stay in the ring.

3.5 Decode mask
---------------

The mask of a block holds its valid slots up to and including its exit. An
error slot itself reaches decode. When block 0 of a pair has an error, block
1 of that pair is dropped.

4. Redirects
============

4.1 Candidates and arbitration
------------------------------

The candidates are the decode candidate (the oldest error of a pair) and the
four execute redirects. An execute redirect on block j, slot s is *eligible*
only if block j is in the FTQ at a distance of 0 to 128 from the age base,
block j has been taken by decode since it was enqueued, and no redirect at
slot s or older has been registered on block j, except that an execute
redirect may follow a decode redirect at the same slot. The arbiter takes the
oldest eligible candidate and registers it as the winner in one cycle. An
execute redirect that does not become the winner in its arbitration cycle is
dropped and counted.

A registered winner that redirect_ready holds back stays in the arbiter and
is compared with every later candidate. A candidate that is older by the
order of section 1, which ranks execute before decode at one position,
replaces it, and any other candidate is dropped. In the cycle after a
replacing winner is registered, the replaced offer is withdrawn from the
redirect port, so it can never transfer. Age is measured from
the age base at every comparison, so a redirecting block may commit while
its redirect is held: its distance becomes 0.

4.2 What a winner does
----------------------

In the cycle after a winner on block k, slot s is registered:

- ``decode_flush_valid`` is high with k and s, and every bundle younger than
  (k, s) in the pipeline, the east buffer and the east port is dropped.
- The FTQ tail is k + 1, and the entries after k are freed.
- Entry k records the redirect slot and direction for its update.

Two cycles after the winner is registered, the redirect is offered on the
west port. A replacing winner repeats all of this.

A block that a flush drops may already have changed the return stack and
written its history bit. Block 1 of a pair that is dropped for an error of
block 0 writes no history bit, and it changes the return stack only when the
oldest error of block 0 is a target or return error.

4.3 The redirect window
-----------------------

The *window* of a redirect runs from the cycle in which its winner is
registered through the cycle of its transfer on the redirect port. Every
enqueue and every fetch bundle accepted during the window is dropped without
changing any state, since fetch and the predictor learn of the redirect only
at the transfer. Every enqueue and fetch bundle offered after the transfer
belongs to the new path, and the first block enqueued after it is block k + 1.

4.4 Repair
----------

A repair is offered two cycles after its redirect's transfer, never before
it. It is computed from entry k's start-PC, target and snapshot words and
from the ring, as below, and the block's own history ring and return stack
take the same state in the cycle before the repair is offered.

- The history bit of block k is the redirect's direction. It is written at
  the snapshot's ``hist_ptr``, ``repair_hist_ptr`` is that position plus
  one, and ``repair_hist_bits`` holds the 64 ring bits ending at block k, the
  new bit as bit 0.
- The return stack restarts from the snapshot's pointer and top. If the
  redirect is taken, its kind then acts at the link address of (start-PC
  base, slot s): a return pops, a call pushes, and a return and call
  replaces the top. The kind of a decode redirect comes from predecode; that
  of an execute redirect from ``execN_kind``.
- A repaired pop takes its new top from the entry below the snapshot's top in
  the block's own stack. Only the snapshot's pointer and top are saved, so
  that entry holds whatever was last written there, by a block that was later
  dropped too, as in any return stack repaired from a pointer and top.

A repair that the predictor has not taken is replaced by the repair of the
next redirect.

4.5 Latencies
-------------

With redirect_ready high and no older redirect held, the latencies below
hold exactly. The requirement bound of each is given beside it.

================================================================ ======== ===========
Event                                                            Cycles   Requirement
================================================================ ======== ===========
Registered candidate to registered winner                        1        1
Execute redirect transfer to redirect_valid                      3        at most 3
Fetch bundle transfer to its decode redirect's redirect_valid    5        at most 6
Execute redirect transfer to decode_flush_valid                  2        at most 2
Redirect transfer to repair_valid                                2        at most 3
================================================================ ======== ===========

5. Queue and ordering rules
===========================

5.1 The FTQ
-----------

After a core reset the FTQ is empty, the tail and the commit pointer are 0,
and the first block enqueued is block 0. ``enq0_ready`` is high exactly when
the FTQ holds at most 127 blocks at the start of the cycle, and
``enq1_ready`` when it holds at most 126. A block is freed when its update
transfers. Fetch offers a block no earlier than the cycle in which its
enqueue transfers.

The update ports offer committed blocks (blocks before the commit pointer)
in order, up to two a cycle. The outcome of block k includes every redirect
on block k that was accepted no later than the cycle in which the commit
pointer passed k. The commit pointer never moves back, never passes the
tail, never passes a block that decode has not taken, and never passes k + 1
while a redirect on block k is held or in flight. Execution may still send a
redirect on a block that the commit pointer has passed. Section 4.1 decides
whether it is eligible.

5.2 Requests that meet
----------------------

The outcome of each pair of requests that can meet on one address or
resource is listed below.

============================================ ====================================================
Requests                                     Outcome
============================================ ====================================================
Enqueue of block j, and a decode, execute    The read returns the enqueued words: the FTQ
or update read of block j in the same cycle  forwards them from its enqueue registers
or the cycle after
A redirect and an enqueue in one cycle       The enqueue is in the window and is dropped
Two redirects on one block                   The older slot wins; at the same slot execute wins
                                             over decode, and the lower execute port wins
Commit passing block k, and an execute       The redirect is eligible: block k is at distance 0
redirect on block k in the same cycle        from the new age base
A held redirect and a newer candidate        Older replaces, younger or equal is dropped
Decode redirect and execute redirect in      The older position wins
one cycle
AXI write to a counter and a counter event   The written value is stored, and events from the
in one cycle                                 core_clk cycle of the write on are added to it
Counter events that would carry a counter    The counter takes 0xFFFF_FFFF and stays there
out of bit 31                                until a write or an AXI reset (revision 2;
                                             revision 1 wrapped)
AXI read of a counter and an event           Section 6 gives the events that the read returns
AXI write and read of one register in one    The read returns the value before the write
cycle
============================================ ====================================================

6. Resets
=========

Each reset asserts asynchronously at its pin and releases synchronously. A
domain enters reset on the second rising edge of its clock after its pin
falls, and leaves it on the fourth rising edge after its pin rises. No port
accepts a transfer while the logic behind it is in reset.

A core reset alone empties the FTQ, clears the history ring to zeros and the
return stack to pointer 0 and zero entries, drops every bundle, redirect and
repair, and holds every valid and ready output of the core ports low. AXI
transfers go on during it.

An AXI reset alone returns CTRL to its reset value, clears the counters, and
holds every ``s_axi_`` valid and ready output low, while the core keeps
running. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low from the fall of
``axi_rst_n`` itself, as AXI requires of a slave in reset, and a response
pending then is lost. The core reads the reset value of CTRL from the cycle the AXI domain
enters reset.

The core counts each kind of counter event in a small free-running count,
which the AXI side samples in every axi_clk cycle and adds to the counter.
A counter read returns every event of a core_clk cycle at least three
cycles before its AR transfer, and none later. While either domain is in
reset, the AXI side reloads its sample without adding. Events whose count
the AXI side samples in a cycle in which neither domain is in reset are
counted, and the others are lost, so a reset can lose events but never
invent one.

The first cycle in which a domain is out of reset behaves as any other: an
access offered then is accepted with its ready, and a read returns the reset
value.

7. Offers that may change
=========================

The redirect, repair and east ports may replace or withdraw an offer before
its transfer. A replacing winner replaces the redirect offer, a later repair
replaces an untaken repair, and a flush withdraws east offers younger than
its point. Fetch and the predictor withdraw or replace their pending north
and enqueue offers at a redirect's transfer, because every later offer
belongs to the new path (section 4.3). Their receivers sample only on a
transfer.

8. Registers
============

The registers are listed below. Addresses are byte offsets; unlisted
addresses answer SLVERR and read as zero. Writes honour the byte strobes.

======= =========== ===== ============= ===================================================
Offset  Name        Type  Reset         Description
======= =========== ===== ============= ===================================================
0x000   ID          RO    0x5044_02LL   Bits 15:8 are the revision (see 8.1) and LL is the
                                        number of check lanes; writes are ignored and
                                        answer OKAY
0x004   CTRL        RW    0x0000_010F   Bits 3:0 enable the unconditional, target, return and
                                        not-a-branch errors; bit 8 enables the counters;
                                        other bits read zero
0x010   CNT_DECODE  RW    0             Redirects from decode that transferred
0x014   CNT_EXEC    RW    0             Redirects from execute that transferred
0x018   CNT_DROPPED RW    0             Execute redirects accepted and dropped at arbitration
======= =========== ===== ============= ===================================================

The counters are 32 bits and saturate. Where the events sampled in one
axi_clk cycle would carry a counter out of bit 31, it takes 0xFFFF_FFFF and
keeps it, so that software sampling at long intervals can tell a full
counter from a small count. A write loads the written bytes whatever the
count, a saturated counter included, and an AXI reset clears it. While CTRL
bit 8 is 0 their events are not counted.

The slave takes one write and one read at a time: AW and W may arrive
together or in either order, B follows the cycle after both, and R the
cycle after AR. New error enables written to CTRL apply to every bundle
that transfers on or after the edge that completes the write (the later of
AW and W).

8.1 Revisions
-------------

The revision in ID bits 15:8 names the register behaviour below. Ports,
timing and every other register are the same in both.

======== ======= =========================================================
Revision Release Register behaviour
======== ======= =========================================================
0x01     1.0     The counters wrap from 0xFFFF_FFFF to the carry's remainder
0x02     1.1     The counters saturate at 0xFFFF_FFFF (current revision;
                 releases 2.0 to 3.2 keep it)
======== ======= =========================================================

9. The 8-lane derivative
========================

The 8-lane derivative is the RTL of this repository built with the define
``DRU_LANES_8``. It checks one fetch block a cycle where the 16-lane block
checks two. Its function, pipeline, latencies, registers and the 18 FTQ
macros are those of the 16-lane block, and sections 1 to 8 hold for it with
the differences given here.

9.1 Ports
---------

The port groups below are not built. Every other port of section 2 is built
with the same width and meaning, and all four execute ports are present.

============ ===== =================================================
Ports        Edge  Role in the 16-lane block
============ ===== =================================================
fetch1\_     north the younger fetch bundle of a cycle
enq1\_       west  the younger enqueue of a cycle
update1\_    west  the younger committed block of a cycle
decode1\_    east  the younger checked block of a cycle
============ ===== =================================================

9.2 One block a cycle
---------------------

The north, enqueue, update and east interfaces each have one port, so the
pairing rule of section 1 does not apply. Each port carries blocks in queue
order, at most one a cycle.

- ``fetch0_`` takes one bundle a cycle, and ``fetch0_qidx`` of consecutive
  bundles on one path increases by one. ``fetch0_ready`` is high in the
  first cycle out of reset. It is registered from the free space of the east
  buffer, which holds four blocks in this build, so a decode stall lowers it
  but never delays a decode redirect.
- ``enq0_`` takes one block a cycle at the FTQ tail. ``enq0_ready`` is high
  exactly when the FTQ holds at most 127 blocks at the start of the cycle,
  as in section 5.1.
- ``update0_`` offers the committed blocks in order, one a cycle, and a
  block is freed when its update transfers.
- ``decode0_`` carries the checked blocks in queue order. Every block is
  checked alone, so its oldest error is the decode candidate, and no block
  is dropped for an error of another block (section 3.5). The return-stack
  top that a lane compares with includes the exit of every block checked
  before it.

With ``decode0_ready`` high the north port takes one block in every cycle,
redirect windows included, which is the throughput of the derivative. The
blocks accepted in a window are dropped as section 4.3 says, so fewer reach
decode. The latencies of section 4.5 are unchanged.

9.3 Registers
-------------

The ID register reads 0x5044_0208: bits 15:8 hold revision 0x02, as in the
16-lane block, and bits 7:0 read 8, the number of check lanes. Every other
register and its reset value is that of section 8.
