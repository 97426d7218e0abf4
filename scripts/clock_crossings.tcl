# ===========================================================================
# clock_crossings.tcl : slack of the paths between core_clk and axi_clk
# ===========================================================================

# Reads the hand-off netlist and SPEF at one corner (VIEW_CORNER: ss, tt or
# ff) with one grade's functional SDC (SDC_FILE), and prints the worst setup
# and hold slack of the paths from the registers of axi_clk to those of
# core_clk and back (port paths left out).
#
# Bounds, all optional, in ps:
#   CROSSING_MARGIN  every setup figure, and every hold figure at FF
#   CROSSING_LEAD    how far an axi_clk edge may come before the coincident
#                    core_clk edge at the pins: bounds the hold from axi_clk
#                    to core_clk and the setup from core_clk to axi_clk
#   CROSSING_LAG     how far it may come after: bounds the setup from
#                    axi_clk to core_clk and the hold from core_clk to axi_clk
# The window bounds hold at every corner. The script exits 1 when a figure
# cannot be found or lies under one of its bounds.

set design  $::env(DESIGN)
set corner  [string toupper $::env(VIEW_CORNER)]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(MACRO_LIB)
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc bound {name} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : ""}
}
set margin [bound CROSSING_MARGIN]
set lead   [bound CROSSING_LEAD]
set lag    [bound CROSSING_LAG]

# Bounds of one figure as {value label} pairs
proc limits {corner kind from} {
    global margin lead lag
    set result {}
    if {$margin ne "" && ($kind eq "setup" || $corner eq "FF")} {
        lappend result $margin "margin"
    }
    set window [expr {($from eq "axi_clk") == ($kind eq "hold") ? $lead : $lag}]
    set side   [expr {($from eq "axi_clk") == ($kind eq "hold") ? "lead" : "lag"}]
    if {$window ne ""} {
        lappend result $window "axi_clk $side window"
    }
    return $result
}

set failed 0
foreach {from to} {axi_clk core_clk core_clk axi_clk} {
    foreach {kind delay} {setup max hold min} {
        set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] -to [get_clocks $to] -path_delay $delay \
            -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "Crossings $corner: FAIL, no $kind path from $from to $to"
            set failed 1
            continue
        }
        set path  [lindex $paths 0]
        set slack [get_property $path slack]
        set verdict ""
        foreach {value label} [limits $corner $kind $from] {
            if {$slack < $value} {
                append verdict ", FAIL under +$value ps ($label)"
                set failed 1
            }
        }
        puts [format "Crossings %s: %-8s to %-8s %-5s slack %7.1f ps, %s to %s%s" $corner $from $to $kind \
            $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] $verdict]
    }
}
exit $failed
