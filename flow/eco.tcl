# ===========================================================================
# eco.tcl : repair on extracted wires with incremental routing
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 14_detail_route
set_propagated_clock [all_clocks]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# Port nets stay behind their buffers
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets -of_objects $port]
}

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------

proc read_extracted {} {
    global platform layout_dir
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $layout_dir/15_eco.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $layout_dir/15_eco.spef
    }
}

# A build that sets open_parasitics repairs on the routed stage's SPEF from
# flow/extract.tcl, which equals sign-off's extraction, and passes it as
# ECO_SPEF. The layout tool's own extraction read the derivative's hold at
# FF 4.7 ps better than sign-off did on the same layout (8lane-2).
proc read_repair_parasitics {} {
    if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
        puts "eco: parasitics of the open extractor, $::env(ECO_SPEF)"
        foreach corner {ss ff} {
            read_spef -corner $corner $::env(ECO_SPEF)
        }
    } else {
        read_extracted
    }
}

# Each figure goes on a line of its own, "eco before: NAME VALUE" or
# "eco after: NAME VALUE", for the make rules and the run records.
proc report_eco {label} {
    foreach {name command} {
        setup_wns_ps {report_worst_slack -max -digits 1}
        setup_tns_ps {report_tns -max -digits 1}
        hold_wns_ps  {report_worst_slack -min -digits 1}
    } {
        with_output_to_variable text $command
        puts "eco $label: $name [lindex $text end]"
    }
    puts "eco $label: slew_violations [sta::max_slew_violation_count]"
    puts "eco $label: cap_violations [sta::max_capacitance_violation_count]"
    puts "eco $label: fanout_violations [sta::max_fanout_violation_count]"
    # The scan_en tree is counted with its case analysis lifted, as sign-off
    # judges it.
    unset_case_analysis [get_ports scan_en]
    puts "eco $label: slew_violations_scan_en_free [sta::max_slew_violation_count]"
    puts "eco $label: cap_violations_scan_en_free [sta::max_capacitance_violation_count]"
    set_case_analysis 0 [get_ports scan_en]
}

read_repair_parasitics
report_eco before

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Sign-off read setup up to 1.2 ps and hold up to 1.3 ps worse than the
# flow's extracted figures on route-1, route-2 and route-4. The margins add
# a few ps for the wires of new and resized cells, which are estimated here
# and only extracted after the reroute. At 800 ps the routed design arrived
# at -9.9 ps: a setup margin of 5 ps left +5.1 ps after the stage (28 cells
# resized, run route-1250-fix1), and 15 ps left +8.0 ps (137 resized, 459
# nets rerouted, run route-1250-fix1b), room against that difference. On
# the pins of release 1.1 the routed design arrived at +18.0 ps setup and
# +3.9 ps hold at FF, so hold is padded to 6 ps, which leaves about 5 ps at
# sign-off.
set setup_margin 15
set hold_margin  6

# Only the func constraints are read, as in the stages before. Shift mode
# holds scan_en at 1 and runs both clocks at 10 ns, which leaves its hold
# checks on the same clock edges. The scan links end on SI checks, which
# stay timed with scan_en at 0, and the lockup latches are harder in func,
# where the falling axi_clk edge meets a core_clk rise. Shift setup has
# over 4 ns to spare.
set hold_options {}
run_hook eco

# Cells and net pins before repair
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

global_route -start_incremental

# The functional constraints hold scan_en at 0 by case analysis, so the
# flow's timing carries no slew on the scan_en tree and the earlier repairs
# never saw it, while sign-off judges its slew in both modes: it read 362 ps
# at SS, over the 320 ps limit, on an INVx1 driving eight INVx4 of one
# branch over 20 um (release run of 9ce3fc4, stopped). The case analysis is
# lifted for this electrical repair and set again for timing.
# Sign-off extracts SS at maximum RC and read 325 ps on a scan_en branch
# that this stage's extraction put at 313 ps, so 5% of each slew limit is
# kept in hand.
set slew_margin 5
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# No cell is sized down. On route-1 the downsizing gained 0.5 ps of worst
# slack and cost 45 ps of total negative slack.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_size_down
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $hold_cells

# Hold repair can leave a few ends under the margin (RSZ-0064). Each of them
# gets a buffer in front of its pin where setup can spare the delay.
set hold_buffer     BUFx2_ASAP7_75t_R
set hold_setup_room 50
set mend_rounds     3
for {set round 1} {$round <= $mend_rounds} {incr round} {
    set mended 0
    foreach end [find_timing_paths -path_delay min -slack_max $hold_margin \
                     -group_path_count 10000 -endpoint_path_count 1] {
        set pin [$end pin]
        if {[$pin is_top_level_port] || [get_property $pin slack_max] < $hold_setup_room} {
            continue
        }
        insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
            -buffer_name hold_eco -net_name hold_eco
        incr mended
    }
    if {$mended == 0} {
        break
    }
    puts "eco: hold_ends_mended $mended"
}

# ---------------------------------------------------------------------------
# Incremental placement
# ---------------------------------------------------------------------------

# Cells that the repair left alone are locked, so that the legalizer moves
# only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Changed cells
set added   {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend added $inst
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
set removed [expr {[dict size $cells_before] + [llength $added] - [llength [$block getInsts]]}]
puts "eco: cells_added [llength $added]"
puts "eco: cells_changed [llength $changed]"
puts "eco: cells_removed $removed"

# ---------------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------------

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# A net loses its wires where its pins changed or one of its cells was
# added, resized or moved.
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name]
        || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
        dict set rerouted $name $net
    }
}
foreach inst [concat $added $changed] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set rerouted [$net getName] $net
        }
    }
}
destroy_wires [dict values $rerouted]
puts "eco: nets_rerouted [dict size $rerouted]"

global_route -end_incremental

# Detailed routes
set route_time_limit 1800
set route_options [list \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc           $layout_dir/eco_drc.rpt \
    -droute_time_limit    $route_time_limit \
    -verbose              1]

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. The nets of the pins that it names then lose their
# wires too, and the route runs again.
set route_tries 3
for {set try 1} {$try <= $route_tries} {incr try} {
    if {![catch {detailed_route {*}$route_options} message]} {
        break
    }
    set stuck {}
    foreach word [regexp -all -inline {\S+/\S+} $message] {
        set iterm [$block findITerm [string trimright $word ".,;:"]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend stuck [$iterm getNet]
        }
    }
    if {![string match *DRT-1231* $message] || [llength $stuck] == 0 || $try == $route_tries} {
        error $message
    }
    puts "eco: DRT-1231 on [llength $stuck] pins, their nets are routed again"
    destroy_wires $stuck
}

# Violations left
set report     [open $layout_dir/eco_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: route_violations $violations"

save_stage 15_eco

if {$violations > 0} {
    error "ECO: $violations routing violations left, see eco_drc.rpt"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

read_extracted
report_eco after
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $layout_dir/eco_paths.rpt
