# ===========================================================================
# check_timing_view.tcl : read back one corner's Liberty model
# ===========================================================================

set design   $::env(DESIGN)
set corner   $::env(VIEW_CORNER)
set expected $::env(EXPECTED_PORTS)
set port     $::env(CHECK_PORT)
set clocks   {core_clk axi_clk}

read_liberty $::env(TIMING_VIEW)
set library ${design}_$corner

# ---------------------------------------------------------------------------
# Pins and clocks
# ---------------------------------------------------------------------------

# Buses are listed with their bits, so only the bits are counted.
set bits 0
set clock_pins {}
foreach pin [get_lib_pins $library/$design/*] {
    if {[$pin is_bus]} {
        continue
    }
    incr bits
    if {[get_property $pin is_clock]} {
        lappend clock_pins [get_name $pin]
    }
}

# ---------------------------------------------------------------------------
# Clock-to-output
# ---------------------------------------------------------------------------

# The model stands alone under a wrapper that brings out the clock and one
# output. The clock is propagated so that the arc keeps the block's insertion
# delay, which an ideal clock would take off.
set wrapper [file join $::env(CHECK_DIR) wrapper_$corner.v]
set file [open $wrapper w]
puts $file "module check_top (input core_clk, output $port);"
puts $file "  $design u_block (.core_clk(core_clk), .$port\($port\));"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design check_top
create_clock -name core_clk -period 847 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock core_clk [get_ports $port]

set arrival {}
foreach min_max {max min} {
    set path_end [find_timing_paths -to [get_ports $port] -path_delay $min_max]
    set point    [lindex [get_property $path_end points] end]
    dict set arrival $min_max [format %.1f [get_property $point arrival]]
}

puts "Timing view $corner: $bits pins (expected $expected), clocks [lsort $clock_pins]"
puts "Timing view $corner: core_clk to $port late [dict get $arrival max] ps, early [dict get $arrival min] ps"

set failed 0
if {$bits != $expected} {
    puts "Timing view $corner: FAIL, pin count differs from the routed block's ports"
    set failed 1
}
if {[lsort $clock_pins] ne [lsort $clocks]} {
    puts "Timing view $corner: FAIL, clocks differ from $clocks"
    set failed 1
}
if {!$failed} {
    puts "Timing view $corner: PASS"
}
exit $failed
