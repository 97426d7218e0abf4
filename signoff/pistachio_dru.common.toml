# ===========================================================================
# pistachio_dru.common.toml : the part of the sign-off shared by both grades
# ===========================================================================

# Included by pistachio_dru.toml (1.18 GHz) and pistachio_dru_1250mhz.toml
# (1.25 GHz), which add the grade's limits, design file, constraints and the
# one 16-lane database that both judge, and by pistachio_dru_8lane.toml, the
# 8-lane derivative at the base grade with its own database.

# core_clk and axi_clk come from one source with aligned rising edges
related_clocks = [["core_clk", "axi_clk"]]

# The constraint audit traces each of the 3,350 ports alone, in two passes
# at SS in each mode, single-threaded. On the 1.0 layout it took 106
# minutes in func on this machine (release run of 25e1b7d), and on another
# machine of the same kind it ran at a third of the rate and would have
# taken about 250 minutes a mode, past the 180 minutes of patience 3 that
# killed it. The time-out is at least 1.4 times the slowest audit measured:
# six hours against 250 minutes.
patience = 6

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
