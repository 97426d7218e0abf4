# ===========================================================================
# global_place.tcl : timing-driven global placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 6_scan_swap

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The density sits a little above the share of the free rows that the cells
# need, so the channels and the west band keep room for repair buffers.
set place_density 0.66

global_placement \
    -timing_driven \
    -routability_driven \
    -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 7_global_place
