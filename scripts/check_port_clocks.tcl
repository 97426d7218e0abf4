# ===========================================================================
# check_port_clocks.tcl : clock trees, clock pin slew and port registers
# ===========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set corner [string tolower $::env(PORT_CLOCK_CORNER)]
set suffix [string toupper $corner]
set clocks {core_clk axi_clk}

set damage ""
if {[info exists ::env(PORT_CLOCK_DAMAGE)]} {
    set damage $::env(PORT_CLOCK_DAMAGE)
}
if {$damage ni {"" port tree ideal slew}} {
    error "Port clocks: unknown damage '$damage'"
}

# ---------------------------------------------------------------------------
# Libraries of the corner and the routed stage
# ---------------------------------------------------------------------------

# One corner a session, because the typical libraries are not among the
# corners of setup.tcl. A corner without libraries stops the run here.
define_corners $corner
foreach vt $vt_flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
read_liberty -corner $corner $::env(MACRO_LIB)

# The constraints are read without estimated wires, which would stand in
# for any net that the SPEF lacks and hide it from the annotation check.
read_db $::env(ROUTED_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Registers on port paths
# ---------------------------------------------------------------------------

# The first registers behind the inputs and the last ahead of the outputs.
# Macros are reached too and drop out below.
set port_cells {}
foreach pin [concat \
        [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_property $pin instance]] 1
    }
}

# ---------------------------------------------------------------------------
# Damaged copies
# ---------------------------------------------------------------------------

# Netlist damage, ahead of the parasitics
proc move_onto_port {pin port} {
    global block
    set iterm [$block findITerm $pin]
    $iterm disconnect
    $iterm connect [[$block findBTerm $port] getNet]
    puts "Port clocks: damaged, $pin moved onto net $port"
}

# Port register on the port net
if {$damage eq "port"} {
    set candidates {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[dict exists $port_cells [get_full_name [get_property $pin instance]]]} {
            lappend candidates [get_full_name $pin]
        }
    }
    move_onto_port [lindex [lsort $candidates] 0] core_clk
}

# Macro read clock on the port net
if {$damage eq "tree"} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getName]
        }
    }
    move_onto_port "[lindex [lsort $macros] 0]/rclk" core_clk
}

# Before routing, a stage without a SPEF is read with wires estimated from
# the placement, and the annotation row is left out.
set estimated [expr {![info exists ::env(ROUTED_SPEF)] || $::env(ROUTED_SPEF) eq ""}]
if {$estimated} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_spef -corner $corner $::env(ROUTED_SPEF)
}
set_propagated_clock [all_clocks]

# Ideal or weak leaf of the first core_clk register
if {$damage in {ideal slew}} {
    set first ""
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {$first eq "" || [string compare [get_full_name $pin] [get_full_name $first]] < 0} {
            set first $pin
        }
    }
    set leaf_net  [get_nets -of_objects $first]
    set leaf_pins [get_pins -of_objects $leaf_net -filter "direction == input"]
    set buffer    [get_property [get_pins -of_objects $leaf_net -filter "direction == output"] instance]
    set leaf_names {}
    foreach pin $leaf_pins {
        lappend leaf_names [get_full_name $pin]
    }
    set leaf_names [lsort $leaf_names]

    if {$damage eq "ideal"} {
        set_clock_latency 0 $leaf_pins
        puts "Port clocks: damaged, [lindex $leaf_names 0] and [expr {[llength $leaf_names] - 1}]\
              more pins of net [get_full_name $leaf_net] given an ideal latency of 0"
    } else {
        set weak_buffer BUFx2_ASAP7_75t_R
        set master [get_property $buffer ref_name]
        replace_cell $buffer [get_lib_cells */$weak_buffer]
        puts "Port clocks: damaged, [get_full_name $buffer] swapped from $master to $weak_buffer,\
              driving [llength $leaf_names] clock pins"
    }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set failures 0
set rows     {}

proc add_row {clock item figure {limit ""} {result ""} {note ""}} {
    global rows failures
    lappend rows [list $clock $item $figure $limit $result $note]
    if {$result eq "FAIL"} {
        incr failures
    }
}

# Pins that must not exist, with the first by name
proc add_count_row {clock item pins} {
    set count [llength $pins]
    add_row $clock $item $count 0 [expr {$count ? "FAIL" : "PASS"}] [lindex [lsort $pins] 0]
}

# Drivers without extracted wire, the clock ports among them
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
        dict set unannotated $name 1
    }
}

foreach clock $clocks {
    # -----------------------------------------------------------------------
    # Tree from the port
    # -----------------------------------------------------------------------

    # The walk passes buffers, inverters and clock gates and ends at every
    # other cell. A cell that takes the clock on a Liberty clock pin but is
    # no register or macro is taken as a clock gate.
    set port    [get_property [get_clocks $clock] sources]
    set pins    {}
    set drivers [list [get_full_name $port]]
    set logic   {}
    set buffers 0
    set gates   0
    set pending [list [list [get_nets -of_objects $port] 0]]
    set seen    {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net depth
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1

        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell    [get_property $pin instance]
            set library [get_property $cell liberty_cell]
            set name    [get_full_name $pin]
            if {[get_property $library is_buffer] || [get_property $library is_inverter]} {
                incr buffers
                set next [expr {$depth + 1}]
            } elseif {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
                dict set pins $name [list macro $depth $pin]
                continue
            } elseif {[get_property $pin is_register_clock]} {
                dict set pins $name [list register $depth $pin]
                continue
            } elseif {[get_property [get_lib_pins \
                    "[get_full_name $library]/[get_property $pin lib_pin_name]"] is_clock]} {
                incr gates
                dict set pins $name [list gate $depth $pin]
                set next $depth
            } else {
                lappend logic $name
                continue
            }
            set output [get_pins -of_objects $cell -filter "direction == output"]
            lappend drivers [get_full_name $output]
            lappend pending [list [get_nets -of_objects $output] $next]
        }
    }

    # Registers of the clock that the walk did not reach are timed as well,
    # and fail as off the tree.
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {![dict exists $pins $name]} {
            lappend logic $name
            dict set pins $name [list register "" $pin]
        }
    }

    # -----------------------------------------------------------------------
    # Arrival and slew at every clock pin
    # -----------------------------------------------------------------------

    # A propagated arrival carries the OCV derates of the constraints, so its
    # early and late figures differ. An ideal latency gives one figure.
    set kinds    {}
    set levels   {}
    set bare     {}
    set ideal    {}
    set unread   {}
    set spare_flops {}
    set arrivals {}
    set worst_slew -1.0
    set worst_pin  ""
    dict for {name entry} $pins {
        lassign $entry kind depth pin
        dict incr kinds $kind
        if {$depth ne ""} {
            lappend levels $depth
            if {$depth == 0} {
                lappend bare $name
            }
        }

        # A spare flop sits behind its own clock gate, whose enable is tied
        # low, so the timer carries no clock to it. It is counted apart.
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            if {[string match ${::spare_prefix}*_dff_* $name]} {
                lappend spare_flops $name
            } else {
                lappend unread $name
            }
            continue
        }
        if {$early <= 0 || $late <= $early} {
            lappend ideal $name
        }
        dict set arrivals $name [expr {($early + $late) / 2.0}]

        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            lappend unread $name
        } elseif {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin  $pin
        }
    }

    set tree_unannotated {}
    foreach driver $drivers {
        if {[dict exists $unannotated $driver]} {
            lappend tree_unannotated $driver
        }
    }

    # -----------------------------------------------------------------------
    # Tree rows
    # -----------------------------------------------------------------------

    set pin_note {}
    foreach {kind label} {register registers macro "macro pins" gate "gate pins"} {
        lappend pin_note "[expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}] $label"
    }
    set pin_note [join $pin_note ", "]
    add_row $clock "clock pins" [dict size $pins] "" [expr {[dict size $pins] ? "" : "FAIL"}] $pin_note
    add_row $clock "tree buffers"            $buffers
    add_row $clock "clock gates"             $gates
    if {[llength $levels]} {
        add_row $clock "buffer levels to pins" \
            "[tcl::mathfunc::min {*}$levels]-[tcl::mathfunc::max {*}$levels]"
    }
    add_count_row $clock "pins without a buffer"   $bare
    add_count_row $clock "pins off the tree"       $logic
    add_count_row $clock "pins with ideal latency" $ideal
    if {$estimated} {
        add_row $clock "tree nets" "estimated" "" info "no SPEF before routing"
    } else {
        add_count_row $clock "unannotated tree nets" $tree_unannotated
    }
    if {[llength $unread]} {
        add_count_row $clock "unread arrivals" $unread
    }
    if {[llength $spare_flops]} {
        add_row $clock "spare flops, gated off" [llength $spare_flops] "" info "[lindex [lsort $spare_flops] 0], enable tied low"
    }

    # The slew limit holds at the typical corner only.
    if {$worst_pin eq ""} {
        add_row $clock "clock pin slew, worst" "-" "" FAIL "no slew read"
    } else {
        set net    [get_nets -of_objects $worst_pin]
        set source [get_pins -of_objects $net -filter "direction == output"]
        set source [expr {[llength $source] ? [get_full_name [get_property $source instance]] : "port"}]
        set note   "[get_full_name $worst_pin], driver $source"
        if {$corner eq "tt"} {
            set slew_limit 60.0
            add_row $clock "clock pin slew, worst" [format %.1f $worst_slew] [format %.1f $slew_limit] \
                [expr {$worst_slew <= $slew_limit ? "PASS" : "FAIL"}] $note
        } else {
            add_row $clock "clock pin slew, worst" [format %.1f $worst_slew] "" info $note
        }
    }

    # -----------------------------------------------------------------------
    # Port registers against the mean
    # -----------------------------------------------------------------------

    # The tighter of 5% of the period and 30 ps is held, which is 30 ps for
    # both clocks of this block.
    set period [get_property [get_clocks $clock] period]
    set limit  [expr {min(0.05 * $period, 30.0)}]

    # Each register takes the midpoint of its early and late rising arrival,
    # as the port budgets of the constraints do, so the derates cancel. The
    # mean is taken over every rising edge register of the clock, because
    # the port budgets count from it.
    set all_delays  {}
    set port_delays {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [dict get $pins $name] 0] ne "register" || ![dict exists $arrivals $name]} {
            continue
        }
        set delay [dict get $arrivals $name]
        lappend all_delays $delay
        if {[dict exists $port_cells [get_full_name [get_property $pin instance]]]} {
            dict set port_delays $name $delay
        }
    }

    if {![dict size $port_delays]} {
        add_row $clock "port registers" 0 "" FAIL "none found"
        continue
    }

    set values [dict values $port_delays]
    set mean   [expr {[tcl::mathop::+ {*}$all_delays] / [llength $all_delays]}]
    set spread 0.0
    set worst  ""
    dict for {pin delay} $port_delays {
        if {abs($delay - $mean) >= $spread} {
            set spread [expr {abs($delay - $mean)}]
            set worst  $pin
        }
    }

    add_row $clock "registers, all"           [llength $all_delays]
    add_row $clock "registers on port paths"  [llength $values]
    add_row $clock "period"                   [format %.1f $period]
    add_row $clock "mean, all registers"      [format %.1f $mean]
    add_row $clock "port insertion min"       [format %.1f [tcl::mathfunc::min {*}$values]]
    add_row $clock "port insertion mean"      [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    add_row $clock "port insertion max"       [format %.1f [tcl::mathfunc::max {*}$values]]
    add_row $clock "port spread around mean"  [format %.1f $spread] [format %.1f $limit] \
        [expr {$spread <= $limit ? "PASS" : "FAIL"}] $worst

    # -----------------------------------------------------------------------
    # Whole clock skew
    # -----------------------------------------------------------------------

    # The timer's figure holds the clock uncertainty, the derates and the
    # clock gate enables as capture points, so it is shown without a verdict.
    # A report without the figure still fails the check.
    foreach check {setup hold} {
        with_output_to_variable text {report_clock_skew -$check -corner $corner -clock $clock -digits 1}
        if {![regexp "(\[-0-9.\]+) $check skew" $text -> skew]} {
            add_row $clock "$check skew, whole clock" "-" "" FAIL "no figure in the skew report"
            continue
        }
        regexp {source latency (\S+)} $text -> source
        regexp {target latency (\S+)} $text -> target
        regexp {(\S+) clock uncertainty} $text -> uncertainty
        add_row $clock "$check skew, whole clock" $skew "" info \
            "$source to $target, uncertainty $uncertainty"
    }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

puts "Port clocks: corner $corner, times in ps, [expr {$estimated ? {estimated wires} : {extracted wires}}]"
puts [format "%-10s %-26s %9s %7s %-6s %s" clock item figure limit result note]
foreach row $rows {
    puts [format "%-10s %-26s %9s %7s %-6s %s" {*}$row]
}
puts "Port clocks: $failures failed at $corner"

if {$failures} {
    exit 1
}
