# ===========================================================================
# detail_place.tcl : legal placement and placed timing
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 9_repair

set_routing_layers -signal $signal_layers -clock $clock_layers

global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
file delete -force $layout_dir/paths_10_detail_place.txt
report_path_classes $layout_dir/paths_10_detail_place.txt "10_detail_place"
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $layout_dir/placed_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/placed_electrical.rpt

save_stage 10_detail_place
