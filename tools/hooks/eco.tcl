# ===========================================================================
# eco.tcl : hold repair option of laypnr for the routed ECO
# ===========================================================================

# laypnr also pads hold ends that meet the margin, against coupling that
# sign-off does not count. On a routed block each pad is a reroute, so the
# ECO pads only the ends that miss.
lappend hold_options -hold_missed_only
