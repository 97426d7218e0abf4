# ===========================================================================
# shift.sdc : scan shift mode constraints of every grade
# ===========================================================================

# Read through a grade's file (shift_1250mhz.sdc, shift_1180mhz.sdc), which
# sets the grade's periods first; the reset bound below follows them.
if {![info exists grade_core_period]} {
    error "shift.sdc: no grade periods set; read a grade's shift SDC"
}

# The chip's clock controller drives both clock ports with the shift clock,
# bypassing the AXI clock divider.
set core_period 10000
set axi_period  10000
source [file join [file dirname [info script]] common.sdc]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode holds scan_en high, which selects every scan input and opens
# every clock gate.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# core_clk interfaces
# ---------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

# Every port but the clocks, resets and AXI4-Lite port
foreach pattern {fetch* enq* redirect_* repair_* update* exec* commit_* decode* scan_*} {
    set_port_budget $outside 0.50 $pattern
}

# ---------------------------------------------------------------------------
# axi_clk interfaces
# ---------------------------------------------------------------------------

set outside [at_mean_arrival axi_clk]

set_port_budget $outside 0.50 s_axi_*
