# ===========================================================================
# global_route.tcl : global routes and repair on their wires
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 12_tree_repair
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Global routes
# ---------------------------------------------------------------------------

# The run stops on overflow rather than accept a congested route, so a bad
# placement fails here and not in detailed routing.
global_route \
    -congestion_iterations  50 \
    -congestion_report_file $layout_dir/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
puts "Global route: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
file delete -force $layout_dir/paths_13_global_route.txt
report_path_classes $layout_dir/paths_13_global_route.txt "13_global_route before repair"

# ---------------------------------------------------------------------------
# Repair on routed wires
# ---------------------------------------------------------------------------

set setup_margin 0
set hold_margin  5

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "Global route: after repair"
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_path_classes $layout_dir/paths_13_global_route.txt "13_global_route after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $layout_dir/global_route_paths.rpt

save_stage 13_global_route
