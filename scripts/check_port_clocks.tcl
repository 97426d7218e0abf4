# ===========================================================================
# check_port_clocks.tcl : clock arrival at the port registers
# ===========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

# Corner and routed stage
set corner [string tolower $::env(PORT_CLOCK_CORNER)]
set clocks {core_clk axi_clk}

set ::clock_tree_built 1
load_stage 15_finish
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Registers on port paths
# ---------------------------------------------------------------------------

# The first registers behind the inputs and the last ahead of the outputs.
# Clock gates and macros are reached too and drop out below, as they are no
# sinks of the tree.
set port_cells {}
foreach pin [concat \
        [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {![get_property $pin is_port]} {
        dict set port_cells [get_full_name [get_property $pin instance]] 1
    }
}

# ---------------------------------------------------------------------------
# Damaged run
# ---------------------------------------------------------------------------

# PORT_CLOCK_DAMAGE=1 puts the clock pin of the first core_clk port register
# on the clock port's own net, ahead of the tree, which the check must fail.
if {[info exists ::env(PORT_CLOCK_DAMAGE)] && $::env(PORT_CLOCK_DAMAGE)} {
    set candidates {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[dict exists $port_cells [get_full_name [get_property $pin instance]]]} {
            lappend candidates [get_full_name $pin]
        }
    }
    set victim [lindex [lsort $candidates] 0]
    set clock_pin [$block findITerm $victim]
    $clock_pin disconnect
    $clock_pin connect [[$block findBTerm core_clk] getNet]
    puts "Port clocks: damaged, $victim moved onto net core_clk"
}

read_spef -corner $corner $layout_dir/15_finish.spef

# ---------------------------------------------------------------------------
# Insertion delay
# ---------------------------------------------------------------------------

# Result rows
set failures 0
set rows     {}

proc add_row {clock item figure {limit ""} {result ""} {note ""}} {
    global rows failures
    lappend rows [list $clock $item $figure $limit $result $note]
    if {$result eq "FAIL"} {
        incr failures
    }
}

foreach clock $clocks {
    # The tighter of 5% of the period and 30 ps is held, which is 30 ps for
    # both clocks of this block.
    set period [get_property [get_clocks $clock] period]
    set limit  [expr {min(0.05 * $period, 30.0)}]

    # Each register takes the midpoint of its early and late rising arrival,
    # as the port budgets of the constraints do, so the derates cancel.
    set all_delays  {}
    set port_delays {}
    set unread      {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_property $pin instance]

        # Macros and clock gates aside
        if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[get_property $output is_clock]} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }

        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend unread [get_full_name $pin]
            continue
        }
        set delay [expr {($early + $late) / 2.0}]
        lappend all_delays $delay
        if {[dict exists $port_cells [get_full_name $cell]]} {
            dict set port_delays [get_full_name $pin] $delay
        }
    }

    if {[llength $unread]} {
        add_row $clock "unread arrivals" [llength $unread] 0 FAIL [lindex $unread 0]
    }
    if {![dict size $port_delays]} {
        add_row $clock "port registers" 0 "" FAIL "none found"
        continue
    }

    # The mean is taken over every register of the clock, because the port
    # budgets count from it.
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

    # Figures of the clock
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

puts "Port clocks: corner $corner, times in ps"
puts [format "%-10s %-26s %9s %7s %-6s %s" clock item figure limit result note]
foreach row $rows {
    puts [format "%-10s %-26s %9s %7s %-6s %s" {*}$row]
}
puts "Port clocks: $failures failed at $corner"

if {$failures} {
    exit 1
}
