# ===========================================================================
# detail_route.tcl : detailed routing on M2 to M7
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 13_global_route
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Detailed routes
# ---------------------------------------------------------------------------

# Detailed routing gains from eight threads. Results repeat only at a fixed
# count, so it is pinned here.
set_thread_count 8

# A route that has not converged in an hour is stopped with its violations
# left, which fails the stage on the count below.
set route_time_limit 3600

detailed_route \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc           $layout_dir/route_drc.rpt \
    -droute_time_limit    $route_time_limit \
    -verbose              1

# The router's report holds one "violation type" line for each marker left.
set report     [open $layout_dir/route_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "Detailed route: $violations violations"

save_stage 14_detail_route

if {$violations > 0} {
    error "Detailed route: $violations violations left, see route_drc.rpt"
}
