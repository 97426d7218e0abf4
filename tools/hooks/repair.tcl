# ===========================================================================
# repair.tcl : setup repair keeps going past unreachable ends
# ===========================================================================

set_opt_config -close_reachable 1
