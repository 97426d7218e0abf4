# ===========================================================================
# common.sdc : clocks, derates and boundary shared by every mode
# ===========================================================================

# The mode file sets core_period and axi_period (ps) before sourcing this,
# and the grade's file sets grade_core_period.

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# axi_clk is divided outside the block and enters on its own port. Its rising
# edges line up with every other core_clk rise, so the two are timed together.
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports core_clk]
create_clock -name axi_clk  -period $axi_period  -waveform [list 0 [expr {$axi_period / 2.0}]]  [get_ports axi_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register-file macro has a typical view only, so it gets twice the
# derate of the characterized cells at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------------------
# Boundary
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------

set reset_ports [get_ports {core_rst_n axi_rst_n}]

# The raw resets reach only the asynchronous pins of their synchronizers.
# Bound each pin-to-synchronizer path to one functional core_clk period of
# the grade, in every mode. The AXI synchronizer's set stage also masks
# s_axi_bvalid and s_axi_rvalid; the timer does not trace the set arc, so
# that path from axi_rst_n stays untimed (block datasheet, section 4).
set_max_delay $grade_core_period -ignore_clock_latency -from $reset_ports

# Assertion is asynchronous by design, so the resets carry no hold check.
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------------------
# Port budget
# ---------------------------------------------------------------------------

# Delays at -min 0 and -max at the given share of the clock period. outside
# is the reference from at_mean_arrival, so budgets count from the clock's
# mean arrival at the registers.
proc set_port_budget {outside share pattern} {
    set period  [get_property [get_clocks [dict get $outside -clock]] period]
    set limit   [expr {$share * $period}]
    set inputs  [get_ports $pattern -filter "direction == input"]
    set outputs [get_ports $pattern -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -min 0      $inputs
        set_input_delay {*}$outside -max $limit $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -min 0      $outputs
        set_output_delay {*}$outside -max $limit $outputs
    }
}
