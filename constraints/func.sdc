# ===========================================================================
# func.sdc : functional mode constraints of every grade
# ===========================================================================

# Read through a grade's file (func_1250mhz.sdc, func_1180mhz.sdc), which
# sets the grade's periods first.
if {![info exists grade_core_period] || ![info exists grade_axi_period]} {
    error "func.sdc: no grade periods set; read a grade's functional SDC"
}
set core_period $grade_core_period
set axi_period  $grade_axi_period
source [file join [file dirname [info script]] common.sdc]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode holds scan shift off, which also frees every clock gate.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# core_clk interfaces
# ---------------------------------------------------------------------------

set outside [at_mean_arrival core_clk]

# North, fetch bundles
set_port_budget $outside 0.40 fetch*

# West, predictor enqueue, redirect, repair and update
set_port_budget $outside 0.40 enq*
set_port_budget $outside 0.45 redirect_*
set_port_budget $outside 0.45 repair_*
set_port_budget $outside 0.45 update*

# South, execute redirects and commit pointer
set_port_budget $outside 0.55 exec*
set_port_budget $outside 0.55 commit_*

# East, checked bundles and flush to decode
set_port_budget $outside 0.40 decode*

# Scan chain ends keep the shift-mode share, so that the chains' first and
# last registers stay constrained here as well.
set_port_budget $outside 0.50 scan_in*
set_port_budget $outside 0.50 scan_out*

# ---------------------------------------------------------------------------
# axi_clk interfaces
# ---------------------------------------------------------------------------

set outside [at_mean_arrival axi_clk]

# South, AXI4-Lite register port
set_port_budget $outside 0.50 s_axi_*
