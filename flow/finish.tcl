# ===========================================================================
# finish.tcl : filler cells, supply pins and routed timing
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 15_eco
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Filler cells and supply pins
# ---------------------------------------------------------------------------

# ASAP7 has no antenna rules, so the routed nets need no diodes. Each gap
# takes filler of its neighbours' threshold flavour, since the implants of
# the three flavours must not meet.
set fillers {}
foreach tag {R L SL} {
    lappend fillers DECAPx*_ASAP7_75t_$tag FILLER*_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

# Extraction drops the router's patches, so the database and the DEF are
# written first.
save_stage 16_finish

# ---------------------------------------------------------------------------
# Routed timing
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/16_finish.spef
foreach corner {ss ff} {
    read_spef -corner $corner $layout_dir/16_finish.spef
}

foreach corner {ss ff} {
    puts "Routed timing: corner $corner"
    report_checks -scene $corner -path_delay max -format end -group_path_count 1
    report_checks -scene $corner -path_delay min -format end -group_path_count 1
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
file delete -force $layout_dir/paths_16_finish.txt
report_path_classes $layout_dir/paths_16_finish.txt "16_finish"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $layout_dir/routed_paths.rpt
