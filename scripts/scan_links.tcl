# ===========================================================================
# scan_links.tcl : scan links by clock leaf, hold cells and slack
# ===========================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set ::clock_tree_built 1
read_timing
read_db $::env(STAGE_ODB)
read_constraints
set_propagated_clock [all_clocks]
if {$::env(STAGE_SPEF) ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(STAGE_SPEF)
    }
}

set block [ord::get_db_block]

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [list iterm $driver]
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [$net getName]
    }
    return [[$driver getInst] getName]
}

# ---------------------------------------------------------------------------
# Chains of the listing
# ---------------------------------------------------------------------------

# Instance names keep their escapes, so lines are split by pattern rather
# than read as Tcl lists.
set chains {}
set listing [open $::env(SCAN_LISTING) r]
while {[gets $listing line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name kind]} {
        error "Scan links: cannot read '$line'"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "Scan links: no instance $name"
    }
    dict lappend chains $chain [list $inst $kind]
}
close $listing

# ---------------------------------------------------------------------------
# Hold slack of the SI pins
# ---------------------------------------------------------------------------

set slack_corner ff
set si_slack {}
foreach end [find_timing_paths -scenes $slack_corner -path_delay min -to [get_pins */SI] \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    dict set si_slack [get_full_name [get_property $end endpoint]] [get_property $end slack]
}

# The earliest rise at a clock pin is that of the fast corner. The timer
# names pins without the escapes of the database.
set clock_rise {}
foreach pin [get_pins */CLK] {
    dict set clock_rise [get_full_name $pin] [get_property $pin arrival_min_rise]
}

proc timer_name {inst pin} {
    return [string map {\\ ""} [$inst getName]]/$pin
}

# ---------------------------------------------------------------------------
# Links
# ---------------------------------------------------------------------------

# Each SI is traced back through the cells between it and the element
# before it on the chain, which must be the one that the listing names.
set table [open $::env(SCAN_LINKS_FILE) w]
puts $table [format "%-5s %-5s %-6s %-4s %-5s %8s %8s  %-40s %s" \
    chain pos kind hold other slack skew from_leaf to_leaf]
set stats {}
set mismatches 0
set least_cross 0
dict for {chain elements} $chains {
    set previous ""
    set previous_kind ""
    set core_leaves {}
    set position 0
    foreach element $elements {
        lassign $element inst kind
        if {$kind eq "lockup"} {
            set si [$inst findITerm D]
        } else {
            set si [$inst findITerm SI]
        }
        set hold  0
        set other 0
        set source [driver_of [$si getNet]]
        while {[lindex $source 0] eq "iterm"} {
            set cell [[lindex $source 1] getInst]
            set master [[$cell getMaster] getName]
            if {[string match SDFH* $master] || [string match DLL* $master]} {
                break
            }
            if {[regexp {^hold(\d|_eco)} [$cell getName]]} {
                incr hold
            } else {
                incr other
            }
            set source [driver_of [[$cell findITerm A] getNet]]
        }
        if {$previous eq ""} {
            set expected [list port "scan_in\[$chain\]"]
            set found    $source
        } else {
            set expected [$previous getName]
            set found    [expr {[lindex $source 0] eq "iterm" ? [[[lindex $source 1] getInst] getName] : $source}]
        }
        if {$found ne $expected} {
            puts "Scan links: chain $chain at $position: SI driven from '$found', listing names '$expected'"
            incr mismatches
        }

        if {$kind eq "lockup"} {
            set class lockup
        } elseif {$previous eq ""} {
            set class port
        } elseif {$previous_kind eq "lockup"} {
            set class lockup
        } elseif {[leaf_of $previous] eq [leaf_of $inst]} {
            set class same_leaf
        } else {
            set class cross_leaf
        }
        if {$kind eq "core_clk"} {
            dict set core_leaves [leaf_of $inst] 1
        } elseif {$class eq "cross_leaf"} {
            incr least_cross
        }

        set slack ""
        if {$kind ne "lockup"} {
            set pin_name [timer_name $inst SI]
            if {![dict exists $si_slack $pin_name]} {
                error "Scan links: no hold path to $pin_name"
            }
            set slack [dict get $si_slack $pin_name]
        }
        set skew ""
        if {$class in {same_leaf cross_leaf}} {
            set skew [expr {[dict get $clock_rise [timer_name $inst CLK]]
                            - [dict get $clock_rise [timer_name $previous CLK]]}]
        }
        dict update stats $class entry {
            dict incr entry links
            dict incr entry hold $hold
            dict incr entry other $other
            if {$hold > 0} {
                dict incr entry held
            }
            if {$slack ne ""} {
                if {![dict exists $entry worst] || $slack < [dict get $entry worst]} {
                    dict set entry worst $slack
                }
                dict lappend entry slacks $slack
            }
            if {$skew ne ""} {
                dict lappend entry skews [expr {abs($skew)}]
                if {$hold > 0} {
                    dict lappend entry held_skews $skew
                }
            }
        }
        puts $table [format "%-5s %-5s %-6s %-4d %-5d %8s %8s  %-40s %s" $chain $position \
            [string map {same_leaf same cross_leaf cross} $class] $hold $other \
            [expr {$slack eq "" ? "-" : [format %.1f $slack]}] \
            [expr {$skew eq "" ? "-" : [format %.1f $skew]}] \
            [expr {$previous eq "" ? "-" : [leaf_of $previous]}] [leaf_of $inst]]

        set previous      $inst
        set previous_kind $kind
        if {$kind ne "lockup"} {
            incr position
        }
    }
    incr least_cross [expr {max([dict size $core_leaves] - 1, 0)}]
}
close $table

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc mean {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts [format "Scan links: %-10s %6s %8s %6s %6s %8s %8s %8s %8s" \
    class links "w/ hold" hold other worst median "|skew|" "skew w/"]
foreach class {same_leaf cross_leaf lockup port} {
    if {![dict exists $stats $class]} {
        continue
    }
    set entry [dict get $stats $class]
    set skews      [expr {[dict exists $entry skews] ? [dict get $entry skews] : {}}]
    set held_skews [expr {[dict exists $entry held_skews] ? [dict get $entry held_skews] : {}}]
    puts [format "Scan links: %-10s %6d %8d %6d %6d %8.1f %8.1f %8.1f %8.1f" $class \
        [dict get $entry links] [expr {[dict exists $entry held] ? [dict get $entry held] : 0}] \
        [dict get $entry hold] [dict get $entry other] \
        [dict get $entry worst] [median [dict get $entry slacks]] [mean $skews] [mean $held_skews]]
}
set total_links 0
set total_hold  0
dict for {class entry} $stats {
    incr total_links [dict get $entry links]
    incr total_hold  [dict get $entry hold]
}
puts [format "Scan links: %-10s %6d %8s %6d" total $total_links "" $total_hold]
puts "Scan links: cross-leaf links at least $least_cross with the chains' own members and axi_clk parts"
puts "Scan links: SI hold slack at $slack_corner in ps; skew is the capture less the launch clock at"
puts "Scan links: the fast corner, its mean size over all links and its mean over links with hold cells"

if {$mismatches > 0} {
    error "Scan links: $mismatches links differ from the listing"
}
