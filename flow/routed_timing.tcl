# ===========================================================================
# routed_timing.tcl : routed timing on the open extractor's parasitics
# ===========================================================================

# The finished stage times itself on the layout tool's extraction. A build
# that sets open_parasitics is timed again here on the SPEF of
# flow/extract.tcl, which equals sign-off's, and the stage-slack check
# reads this report.

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 16_finish
set_propagated_clock [all_clocks]

foreach corner {ss ff} {
    read_spef -corner $corner $::env(ROUTED_SPEF)
}

foreach corner {ss ff} {
    puts "Routed timing, open extraction: corner $corner"
    report_checks -scene $corner -path_delay max -format end -group_path_count 1
    report_checks -scene $corner -path_delay min -format end -group_path_count 1
}
puts "Ten worst hold endpoints at FF"
report_checks -scene ff -path_delay min -format end -group_path_count 10 -endpoint_path_count 1 \
    -sort_by_slack -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
file delete -force $layout_dir/paths_16_finish_open.txt
report_path_classes $layout_dir/paths_16_finish_open.txt "16_finish, open extraction"
