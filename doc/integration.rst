.. ===========================================================================
.. integration.rst : what the chip must provide around the block
.. ===========================================================================

===========================
Integration notes
===========================

1. Clocks
=========

``axi_clk`` must be ``core_clk`` divided by two, with its rising edges
aligned to every other rising edge of ``core_clk``. The two clocks are timed
together, so the divider and the clock distribution ahead of the block must
keep that phase within the chip's skew budget. In scan shift both clock ports
must carry the same 100 MHz shift clock: the chip's clock controller must
bypass the AXI clock divider while ``scan_en`` is high, or the chains that
pass through the AXI flops lose bits.

2. Resets
=========

Both resets may be asserted at any time without regard to the clocks. Each
domain enters reset on the second rising edge of its own clock after its pin
falls and leaves it on the fourth edge after its pin rises, so the pin must
stay low for at least two clock edges. The domains can be reset alone. A core
reset alone restarts the queue at block 0 and the commit pointer at 0, so the
predictor, fetch and execute must be reset with it.

3. Neighbours
=============

The interface datasheet gives every rule that the neighbours must follow.
The ones that the block relies on without checking are repeated here.

- Fetch offers a block no earlier than the cycle in which its enqueue
  transfers, and only new-path blocks after a redirect's transfer.
- The predictor enqueues only new-path blocks after a redirect's transfer,
  starting at block k + 1.
- Execution sends a redirect only for a block that decode has taken, and
  stops sending wrong-path redirects before the new block of the same queue
  index reaches decode.
- The commit pointer never moves back, never passes the tail, never passes
  a block that decode has not taken, and never passes k + 1 while a redirect
  on block k is held or in flight.
- Decode discards every block younger than a flush point when
  ``decode_flush_valid`` is high, and takes no block on port 1 without the one
  on port 0.

4. Physical
===========

The block reserves one third of the M7 tracks over its whole area for the
top level, as routing obstructions in regular vertical stripes. M8 and M9
carry the block's power grid and no signals. The block has no supply pins:
it is fed only through the bumps of its bump map, which the top must place
as listed. The static IR limit of 3% per rail at 1.25 times peak power is the
block's own share; the top's drop adds to it. The register-file macros are
abstract views without layout, so the block's GDS holds them as empty
boxes.
