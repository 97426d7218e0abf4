# ===========================================================================
# flat_port_timing.tcl : port figures of the flat hand-off netlist
# ===========================================================================

source [file join [file dirname [info script]] port_timing.tcl]

set design   $::env(DESIGN)
set corner   [string tolower $::env(VIEW_CORNER)]
set suffix   [string toupper $corner]
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
read_liberty $::env(MACRO_LIB)

read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Same constraints as the model was written from: the hand-off SDC less its
# driving cells.
read_sdc $::env(SDC_FILE)

set figures [port_figures]
set file [open $::env(FIGURES_FILE) w]
puts $file $figures
close $file
puts "Flat timing $corner: [dict size $figures] ports measured"

# Paths between the two clocks, whose slack bounds the skew that the top
# may leave between the clock ports
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    set slacks {}
    foreach side {max min} {
        set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
        lappend slacks [format %.1f [get_property $path slack]]
    }
    puts "Flat timing $corner: $from to $to, setup slack [lindex $slacks 0] ps, hold slack [lindex $slacks 1] ps"
}
