# ===========================================================================
# tree_repair.tcl : setup and hold repair behind the clock tree
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 11b_scan_order
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Electrical rules
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# ---------------------------------------------------------------------------
# Setup and hold at both corners
# ---------------------------------------------------------------------------

# Both corners are loaded, so setup is repaired at SS and hold at SS and FF
# in one pass. The hold margin covers the step from estimated to extracted
# wires, which sign-off reads one corner at a time.
set setup_margin 5
set hold_margin  10

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement

estimate_parasitics -placement
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement

# Hold buffers on long port and scan wires can break the slew limit, and
# their repair can take back some hold slack, so hold is repaired once more.
estimate_parasitics -placement
repair_design
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $layout_dir/tree_paths.rpt

save_stage 12_tree_repair
