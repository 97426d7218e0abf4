# ===========================================================================
# clock_crossings.tcl : slack of the paths between core_clk and axi_clk
# ===========================================================================

# Reads the hand-off netlist and SPEF at one corner (VIEW_CORNER: ss, tt or
# ff) with one grade's functional SDC (SDC_FILE), and prints the worst setup
# and hold slack of the paths from the registers of axi_clk to those of
# core_clk and back (port paths left out). The hold
# figures at FF bound how far the two clock edges may stand apart at the
# pins; the integration notes give the window. It exits 1 when a figure
# cannot be found, or, with CROSSING_MARGIN (ps) set, when a setup figure or
# a hold figure at FF lies under it.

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

set margin [expr {[info exists ::env(CROSSING_MARGIN)] ? $::env(CROSSING_MARGIN) : ""}]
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
        if {$margin ne "" && ($kind eq "setup" || $corner eq "FF")} {
            if {$slack < $margin} {
                set verdict ", FAIL under +$margin ps"
                set failed 1
            }
        }
        puts [format "Crossings %s: %-8s to %-8s %-5s slack %7.1f ps, %s to %s%s" $corner $from $to $kind \
            $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] $verdict]
    }
}
exit $failed
