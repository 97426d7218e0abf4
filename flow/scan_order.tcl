# ===========================================================================
# scan_order.tcl : scan chains reordered by clock leaf
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage 11_clock_tree

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {![info exists scan_order]} {
    set scan_order placement
}
if {$scan_order ni {placement leaf}} {
    error "Scan order: unknown order '$scan_order'"
}
puts "Scan order: $scan_order"

# ---------------------------------------------------------------------------
# Chains as linked
# ---------------------------------------------------------------------------

proc location {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_input {inst kind} {
    return [$inst findITerm [expr {$kind eq "lockup" ? "D" : "SI"}]]
}

proc scan_output {inst kind} {
    return [[$inst findITerm [expr {$kind eq "lockup" ? "Q" : "QN"}]] getNet]
}

# Scan inputs and scan_out ports that a net reaches through the buffers and
# inverters that placement repair put on the scan wires
proc scan_stops {net} {
    set stops {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend stops [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                lappend stops [list inst $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $stops
}

# The clock of each flop comes from the listing of scan stitch, and the
# order from the netlist, so a rerun of this stage reads its own inputs.
set listing_file $layout_dir/scan_chains.txt
set kinds   {}
set members {}
set listing [open $listing_file r]
while {[gets $listing line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name kind]} {
        error "Scan order: cannot read '$line' of $listing_file"
    }
    dict set kinds $name $kind
    dict lappend members $chain $name
}
close $listing

proc trace_chain {chain} {
    global block kinds
    set elements {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set stops [scan_stops $net]
        set flops [lsearch -all -inline -index 0 $stops inst]
        if {[llength $flops] == 0 && [list port "scan_out\[$chain\]"] in $stops} {
            return $elements
        }
        if {[llength $flops] != 1 || [llength $elements] > [dict size $kinds]} {
            error "Scan order: chain $chain forks or ends after [llength $elements] elements"
        }
        set inst [lindex $flops 0 1]
        if {![dict exists $kinds [$inst getName]]} {
            error "Scan order: [$inst getName] on chain $chain is not in $::listing_file"
        }
        set kind [dict get $kinds [$inst getName]]
        lappend elements [list $inst $kind]
        set net [scan_output $inst $kind]
    }
}

set chains {}
dict for {chain names} $members {
    set elements [trace_chain $chain]
    if {[lsort [lmap element $elements {[lindex $element 0] getName}]] ne [lsort $names]} {
        error "Scan order: chain $chain differs from $listing_file"
    }
    dict set chains $chain $elements
}

# ---------------------------------------------------------------------------
# Short paths
# ---------------------------------------------------------------------------

proc span {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Orders points {x y key} into an open path from a start point, with the
# last point fixed where one is given: nearest neighbour, then reversals of
# segments while any shortens the path.
proc short_path {points start {last ""}} {
    set free {}
    foreach point $points {
        if {$last eq "" || [lindex $point 2] ne [lindex $last 2]} {
            lappend free $point
        }
    }
    set path  {}
    set here  $start
    while {[llength $free] > 0} {
        set best 0
        set best_span [span $here [lindex $free 0]]
        for {set index 1} {$index < [llength $free]} {incr index} {
            set distance [span $here [lindex $free $index]]
            if {$distance < $best_span} {
                set best      $index
                set best_span $distance
            }
        }
        set here [lindex $free $best]
        lappend path $here
        set free [lreplace $free $best $best]
    }
    if {$last ne ""} {
        lappend path $last
    }

    set route [concat [list [list {*}$start start]] $path]
    set count [llength $route]
    set movable [expr {$last eq "" ? $count - 1 : $count - 2}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set first 1} {$first < $movable} {incr first} {
            set before [lindex $route [expr {$first - 1}]]
            for {set final [expr {$first + 1}]} {$final <= $movable} {incr final} {
                set old [span $before [lindex $route $first]]
                set new [span $before [lindex $route $final]]
                if {$final + 1 < $count} {
                    set after [lindex $route [expr {$final + 1}]]
                    set old [expr {$old + [span [lindex $route $final] $after]}]
                    set new [expr {$new + [span [lindex $route $first] $after]}]
                }
                if {$new < $old - 1e-6} {
                    set route [concat [lrange $route 0 [expr {$first - 1}]] \
                        [lreverse [lrange $route $first $final]] [lrange $route [expr {$final + 1}] end]]
                    set improved 1
                }
            }
        }
    }
    return [lrange $route 1 end]
}

proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

# Links between two core_clk flops of one leaf, and the length of the
# chains from flop to flop
proc chain_figures {chains} {
    set same   0
    set length 0.0
    dict for {chain elements} $chains {
        for {set index 1} {$index < [llength $elements]} {incr index} {
            lassign [lindex $elements [expr {$index - 1}]] before before_kind
            lassign [lindex $elements $index] after after_kind
            set length [expr {$length + [span [location $before] [location $after]]}]
            if {$before_kind eq "core_clk" && $after_kind eq "core_clk" && [leaf_of $before] eq [leaf_of $after]} {
                incr same
            }
        }
    }
    return [list $same $length]
}

# ---------------------------------------------------------------------------
# Order by clock leaf
# ---------------------------------------------------------------------------

# The core_clk part of a chain starts where the element before it (the
# lockup latch or the scan_in buffer) stands and ends on the flop that
# drives scan_out, which stays last. Leaves are visited in a short path
# between the two, and the flops of each leaf in a short path from the
# flop before towards the next leaf.
set relinks    {}
set new_chains {}
dict for {chain elements} $chains {
    set core_from [lsearch -exact -index 1 $elements core_clk]
    if {$scan_order ne "leaf" || $core_from < 0} {
        dict set new_chains $chain $elements
        continue
    }
    set head  [lrange $elements 0 [expr {$core_from - 1}]]
    set core  [lrange $elements $core_from end]
    set final [lindex $core end 0]

    # Tap of each element is the net on its successor's scan input
    set taps {}
    set head_net [[scan_input [lindex $core 0 0] core_clk] getNet]
    for {set index 0} {$index < [llength $core] - 1} {incr index} {
        dict set taps [[lindex $core $index 0] getName] [[scan_input [lindex $core [expr {$index + 1}] 0] core_clk] getNet]
    }

    set driver [$head_net getFirstOutput]
    if {[llength $head] > 0} {
        set start [location [lindex $head end 0]]
    } elseif {$driver ne "NULL"} {
        set start [location [$driver getInst]]
    } else {
        set start [location [lindex $core 0 0]]
    }

    set leaf_members {}
    foreach element $core {
        set inst [lindex $element 0]
        dict lappend leaf_members [leaf_of $inst] [list {*}[location $inst] [$inst getName]]
    }
    set leaf_points {}
    dict for {leaf points} $leaf_members {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lappend leaf_points [list $x $y $leaf]
    }
    set final_leaf [leaf_of $final]
    set leaf_path [short_path $leaf_points $start \
        [lsearch -inline -exact -index 2 $leaf_points $final_leaf]]

    set order {}
    set here  $start
    foreach leaf_point $leaf_path {
        set leaf   [lindex $leaf_point 2]
        set points [dict get $leaf_members $leaf]
        set next   [lindex $leaf_path [expr {[lsearch -exact -index 2 $leaf_path $leaf] + 1}]]
        if {$leaf eq $final_leaf} {
            set last [lsearch -inline -exact -index 2 $points [$final getName]]
        } elseif {[llength $points] == 1} {
            set last ""
        } else {
            set last [lindex [lsort -real -index 0 [lmap point $points {list [span $point $next] $point}]] 0 1]
        }
        set leaf_order [short_path $points $here $last]
        lappend order {*}$leaf_order
        set here [lindex $leaf_order end]
    }

    set net $head_net
    set reordered $head
    foreach point $order {
        set inst [$block findInst [lindex $point 2]]
        lappend relinks [list $inst $net]
        lappend reordered [list $inst core_clk]
        if {$inst ne $final} {
            set net [dict get $taps [$inst getName]]
        }
    }
    if {[llength $reordered] != [llength $elements]} {
        error "Scan order: chain $chain lost members"
    }
    dict set new_chains $chain $reordered
}

# ---------------------------------------------------------------------------
# Relink
# ---------------------------------------------------------------------------

# Every scan input is freed first, since a tap may move to a flop that is
# relinked later.
foreach relink $relinks {
    [[lindex $relink 0] findITerm SI] disconnect
}
foreach relink $relinks {
    lassign $relink inst net
    [$inst findITerm SI] connect $net
}

# Links that scan stitch created take the name of their new position. They
# are renamed in two passes because old and new names overlap.
set renames {}
dict for {chain elements} $new_chains {
    set position 0
    foreach element $elements {
        lassign $element inst kind
        if {$kind ne "lockup"} {
            set net  [[$inst findITerm QN] getNet]
            set name "scan_link_${chain}_$position"
            if {$net ne "NULL" && [string match scan_link_* [$net getName]] && [$net getName] ne $name} {
                lappend renames [list $net $name]
                $net rename "[$net getName]_moved"
            }
            incr position
        }
    }
}
foreach rename $renames {
    lassign $rename net name
    $net rename $name
}

# ---------------------------------------------------------------------------
# Listing and check
# ---------------------------------------------------------------------------

dict for {chain elements} $new_chains {
    set linked [lmap element [trace_chain $chain] {[lindex $element 0] getName}]
    if {$linked ne [lmap element $elements {[lindex $element 0] getName}]} {
        error "Scan order: chain $chain is not linked in the planned order"
    }
}

set listing [open $listing_file w]
puts $listing "# scan chains, $scan_order order, written by scan_order.tcl"
dict for {chain elements} $new_chains {
    set position 0
    foreach element $elements {
        lassign $element inst kind
        puts $listing "$chain $position [$inst getName] $kind"
        if {$kind ne "lockup"} {
            incr position
        }
    }
}
close $listing

lassign [chain_figures $chains] same_before length_before
lassign [chain_figures $new_chains] same_after length_after
puts [format "Scan order: %d flops relinked, same-leaf links %d before and %d after" \
    [llength $relinks] $same_before $same_after]
puts [format "Scan order: chains %.0f um long before and %.0f um after, flop to flop" \
    $length_before $length_after]

save_stage 11b_scan_order
