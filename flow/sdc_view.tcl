# ===========================================================================
# sdc_view.tcl : resolved SDC of one mode from the routed block
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

read_timing
read_db $::env(ROUTED_ODB)
foreach corner {ss ff} {
    read_spef -corner $corner $::env(ROUTED_SPEF)
}

# The port budgets are read behind the tree on extracted wires with both
# corners loaded, so the reference register is the one nearest the mean
# clock arrival at both.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set sdc_view $::env(SDC_VIEW)
write_sdc -no_timestamp -digits 4 $sdc_view

# The writer names the slow library in every set_driving_cell. The option is
# dropped so that the file reads at any corner.
set file [open $sdc_view]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
set file [open $sdc_view w]
puts -nonewline $file $text
close $file
puts "SDC view: $::env(VIEW_MODE), $count driving cells made corner-free"
