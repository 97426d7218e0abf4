# ===========================================================================
# check_timing_view.tcl : read back one corner's Liberty model
# ===========================================================================

source [file join [file dirname [info script]] port_timing.tcl]

set design    $::env(DESIGN)
set corner    $::env(VIEW_CORNER)
set expected  $::env(EXPECTED_PORTS)
set clocks    {core_clk axi_clk}
set tolerance_pct 3.0
set tolerance_ps  3.0

read_liberty $::env(TIMING_VIEW)
set library $::env(VIEW_LIBRARY)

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
# Model under a wrapper
# ---------------------------------------------------------------------------

# The wrapper brings out both clocks and every bus of the measured ports
# whole.
set buses {}
foreach {name clock} $port_clocks {
    set bus [regsub {\[[0-9]+\]$} $name ""]
    dict set buses $bus [llength [get_lib_pins -quiet $library/$design/$bus\[*\]]]
}

set wrapper [file join $::env(CHECK_DIR) wrapper_$corner.v]
set file [open $wrapper w]
set declarations {}
set connections  {}
dict for {bus width} $buses {
    set first     [expr {$width ? "$bus\[0\]" : $bus}]
    set direction [get_property [get_lib_pins $library/$design/$first] direction]
    set range     [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$bus"
    lappend connections ".$bus\($bus\)"
}
puts $file "module check_top ("
puts $file "  input core_clk,"
puts $file "  input axi_clk,"
puts $file [join $declarations ",\n"]
puts $file ");"
puts $file "  $design u_block (.core_clk(core_clk), .axi_clk(axi_clk), [join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design check_top

# Clocks and boundary as in the functional SDC. The clocks are propagated,
# or the timer would take the block's insertion delay off every arc.
# The periods (ps) are those of the model's grade, from its constraints.
create_clock -name core_clk -period $::env(VIEW_CORE_PERIOD) [get_ports core_clk]
create_clock -name axi_clk  -period $::env(VIEW_AXI_PERIOD)  [get_ports axi_clk]
set_propagated_clock [all_clocks]

# The model's arcs are written without the 5% on-chip derate, while its
# setup and hold values include it. The block is derated here as a top that
# derates every cell would do.
set_timing_derate -cell_delay -late  1.05 [get_lib_cells */$design]
set_timing_derate -cell_delay -early 0.95 [get_lib_cells */$design]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]
foreach {name clock} $port_clocks {
    set port [get_ports $name]
    if {[get_property $port direction] eq "output"} {
        set_output_delay 0 -clock $clock $port
        set_load 10 $port
    } else {
        set_input_delay 0 -clock $clock $port
    }
}

set model [port_figures]

# ---------------------------------------------------------------------------
# Against the flat block
# ---------------------------------------------------------------------------

set file [open $::env(FLAT_FIGURES)]
set flat [read $file]
close $file

# Each figure is an arrival in ps after the clock edge at the block's pin:
# an output's late and early arrival, and the latest (setup) and earliest
# (hold) arrival that an input may have.
set failed 0
puts [format "Timing view %s: %-20s %-5s %10s %10s %8s" $corner port kind "model ps" "flat ps" "diff ps"]
foreach {name clock} $port_clocks {
    set output [expr {[get_property [get_ports $name] direction] eq "output"}]
    foreach side {max min} {
        set kind [expr {$output ? ($side eq "max" ? "late" : "early") : ($side eq "max" ? "setup" : "hold")}]
        set in_model [dict get $model $name $side]
        set in_flat  [dict get $flat $name $side]
        set diff     [expr {$in_model - $in_flat}]
        set limit    [expr {max($tolerance_ps, $tolerance_pct / 100.0 * abs($in_flat))}]
        set verdict  [expr {abs($diff) <= $limit ? "ok" : "FAIL"}]
        set note     [expr {$name in $macro_ports ? "  estimate (macro path)" : ""}]
        puts [format "Timing view %s: %-20s %-5s %10.1f %10.1f %8.1f  %s%s" \
            $corner $name $kind $in_model $in_flat $diff $verdict $note]
        if {$verdict ne "ok"} {
            set failed 1
        }
    }
}

puts "Timing view $corner: $bits pins (expected $expected), clocks [lsort $clock_pins]"
puts "Timing view $corner: core_clk to redirect_valid clock-to-output [format %.1f [dict get $model redirect_valid max]] ps"

if {$failed} {
    puts "Timing view $corner: FAIL, the model differs from the flat block by more than $tolerance_pct% or $tolerance_ps ps"
}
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
