# ===========================================================================
# pistachio_dru_rev2.toml : sign-off of revision 2 on the 1.0 layout
# ===========================================================================

# The bump feed points are generated from the power grid by make bumps.
include = ["signoff/pistachio_dru.limits.toml", "signoff/pistachio_dru.bumps.toml"]
design  = "eco/saturating_counters/design.json"

# core_clk and axi_clk come from one source with aligned rising edges
related_clocks = [["core_clk", "axi_clk"]]

# The constraint audit traces each of the 3,350 ports alone, in two passes
# at SS in each mode, single-threaded. On the frozen 1.0 layout it took 106
# minutes in func on this machine (release run of 25e1b7d), and on another
# machine of the same kind it ran at a third of the rate and would have
# taken about 250 minutes a mode, past the 180 minutes of patience 3 that
# killed it. The time-out is at least 1.4 times the slowest audit measured:
# six hours against 250 minutes.
patience = 6

[files]
synth = "build/eco/synth/pistachio_dru.v"
def   = "build/eco/layout/eco_finish.def"
gds   = "build/eco/layout/pistachio_dru.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Scan chain ends in functional mode, at the shift mode's share, so that the
# first and last register of each chain stay constrained there too
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from axi_clk to core_clk flops"

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asynchronous assertion, released through the two DFFASRHQNx1 stages of u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
reason = "asynchronous assertion, released through the two DFFASRHQNx1 stages of u_axi_reset"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"

# ---------------------------------------------------------------------------
# Frozen against release 1.0
# ---------------------------------------------------------------------------

# The change adds gates on the finished 1.0 database and moves nothing
[frozen]
start = "build/layout/16_finish.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Targets of the change, from the gates that it needs: one OR2 for each of
# the 96 counter bits, then for each counter a clamp, a write-block gate, a
# hit gate, four clamp buffers and an all-ones tree of the upper bits with
# its inverse (14 gates), then 25 gates that decode a write of this cycle
# to each counter, one buffer on the reset and 8 gates for the revision
# bits: 193 in all. Every start cell stays, unsized and in place. The
# rerouted nets are the new ones, the 98 register inputs moved onto them
# and the 143 sources that gained a load. A margin of about 5% covers a
# repair of the new cells.
[[goal]]
figure = "cells_added"
max    = 205

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 455
