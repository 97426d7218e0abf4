# ===========================================================================
# spares.tcl : spare groups for metal-only changes
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 8_scan_stitch

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc dbu {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ---------------------------------------------------------------------------
# Rows, macros and channels
# ---------------------------------------------------------------------------

set row_height 0.0
set site_width 0.0
foreach row [$block getRows] {
    set site       [$row getSite]
    set row_height [um [$site getHeight]]
    set site_width [um [$site getWidth]]
    break
}

set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]

# Keep-out of each macro is its outline grown by the halo of the macro grid
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[llength $macro_boxes] == 0} {
    error "Spares: no macros found"
}

# Macro columns by their west edge, each with its tiers
set columns [dict create]
foreach box $macro_boxes {
    dict lappend columns [lindex $box 0] $box
}
set column_edges [lsort -real [dict keys $columns]]

# A channel is the gap between two neighbouring columns that is wide enough
# for rows. Its tiers are those with a macro on both sides.
set channels {}
for {set index 1} {$index < [llength $column_edges]} {incr index} {
    set west [dict get $columns [lindex $column_edges [expr {$index - 1}]]]
    set east [dict get $columns [lindex $column_edges $index]]
    set left  [lindex $west 0 2]
    set right [lindex $east 0 0]
    if {$right - $left < $spare_channel_min} {
        continue
    }
    set tiers {}
    foreach west_box [lsort -real -index 1 $west] {
        foreach east_box $east {
            if {abs([lindex $west_box 1] - [lindex $east_box 1]) < 1.0} {
                lappend tiers [list [lindex $west_box 1] [lindex $west_box 3]]
            }
        }
    }
    lappend channels [list $left $right $tiers]
    puts [format "Spares: channel %.3f to %.3f with %d tiers" $left $right [llength $tiers]]
}

# ---------------------------------------------------------------------------
# Group sites
# ---------------------------------------------------------------------------

# Outline of a full group from its rows
set spare_full_size {0.0 0.0}
set masters [dict create {*}$spare_full_group]
foreach roles [dict get $spare_rows full] {
    set width 0.0
    foreach role $roles {
        set width [expr {$width + [um [[$db findMaster [dict get $masters $role]] getWidth]]}]
    }
    lset spare_full_size 0 [expr {max([lindex $spare_full_size 0], $width)}]
    lset spare_full_size 1 [expr {[lindex $spare_full_size 1] + $row_height}]
}

proc inside {x y box {grow 0.0}} {
    lassign $box llx lly urx ury
    return [expr {$x > $llx - $grow && $x < $urx + $grow && $y > $lly - $grow && $y < $ury + $grow}]
}

# A full group may sit where its outline stays clear of every macro's
# keep-out and of every channel, which takes gate-only groups of its own.
proc full_site_free {x y} {
    global macro_boxes channels spare_halo spare_full_size core_box spare_margin
    lassign $spare_full_size width height
    lassign $core_box llx lly urx ury
    if {$x - $width / 2 < $llx + $spare_margin || $x + $width / 2 > $urx - $spare_margin} {
        return 0
    }
    if {$y - $height / 2 < $lly + $spare_margin || $y + $height / 2 > $ury - $spare_margin} {
        return 0
    }
    foreach box $macro_boxes {
        lassign $box bllx blly burx bury
        if {$x + $width / 2 > $bllx - $spare_halo && $x - $width / 2 < $burx + $spare_halo &&
            $y + $height / 2 > $blly - $spare_halo && $y - $height / 2 < $bury + $spare_halo} {
            return 0
        }
    }
    foreach channel $channels {
        lassign $channel left right tiers
        foreach tier $tiers {
            if {$x > $left && $x < $right && $y > [lindex $tier 0] && $y < [lindex $tier 1]} {
                return 0
            }
        }
    }
    return 1
}

# Grid points centred in the core. A point whose group would touch a
# keep-out is nudged to the nearest free spot within the nudge, which keeps
# the groups of the bands beside the macros, and is dropped otherwise.
set sites {}
set dropped 0
lassign $core_box core_llx core_lly core_urx core_ury
proc grid_points {low high pitch} {
    set count [expr {max(1, round(($high - $low) / $pitch))}]
    set first [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2}]
    set points {}
    for {set index 0} {$index < $count} {incr index} {
        lappend points [expr {$first + $index * $pitch}]
    }
    return $points
}

foreach y [grid_points $core_lly $core_ury $spare_pitch] {
    foreach x [grid_points $core_llx $core_urx $spare_pitch] {
        set found ""
        for {set step 0.0} {$step <= $spare_nudge && $found eq ""} {set step [expr {$step + 0.25}]} {
            foreach {dx dy} [list 0 0 -$step 0 $step 0 0 -$step 0 $step] {
                set candidate_x [expr {$x + $dx}]
                set candidate_y [expr {$y + $dy}]
                if {[full_site_free $candidate_x $candidate_y]} {
                    set found [list $candidate_x $candidate_y]
                    break
                }
            }
        }
        if {$found eq ""} {
            incr dropped
        } else {
            lappend sites [list full {*}$found]
        }
    }
}
foreach channel $channels {
    lassign $channel left right tiers
    foreach tier $tiers {
        lappend sites [list channel [expr {($left + $right) / 2}] [expr {([lindex $tier 0] + [lindex $tier 1]) / 2}]]
    }
}
set grid_count    [llength $sites]

# Placeable area sampled on every second row. A sample out of reach of
# every group, such as one in a gap between macro tiers, takes a full
# group at the nearest free spot, farthest sample first.
set samples {}
set row_index 0
foreach row [$block getRows] {
    incr row_index
    if {$row_index % 2} {
        continue
    }
    set box [$row getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    for {set x [expr {[um [$box xMin]] + 0.5}]} {$x < [um [$box xMax]]} {set x [expr {$x + 1.0}]} {
        set blocked 0
        foreach macro $macro_boxes {
            if {[inside $x $y $macro]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend samples [list $x $y]
        }
    }
}

proc nearest_distances {samples sites} {
    set distances {}
    foreach sample $samples {
        lassign $sample x y
        set nearest 1e9
        foreach site $sites {
            set distance [expr {abs($x - [lindex $site 1]) + abs($y - [lindex $site 2])}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        lappend distances $nearest
    }
    return $distances
}

set limit [expr {$spare_reach - $spare_slack}]
set distances [nearest_distances $samples $sites]
while 1 {
    set worst 0.0
    set worst_index -1
    set index 0
    foreach distance $distances {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $limit} {
        break
    }
    lassign [lindex $samples $worst_index] x y
    set found ""
    for {set ring 0} {$ring <= 4 * $spare_pitch && $found eq ""} {incr ring} {
        for {set step 0} {$step <= $ring && $found eq ""} {incr step} {
            set dx [expr {0.25 * $step}]
            set dy [expr {0.25 * ($ring - $step)}]
            foreach {sx sy} {1 1 -1 1 1 -1 -1 -1} {
                set candidate_x [expr {$x + $sx * $dx}]
                set candidate_y [expr {$y + $sy * $dy}]
                if {[full_site_free $candidate_x $candidate_y]} {
                    set found [list $candidate_x $candidate_y]
                    break
                }
            }
        }
    }
    if {$found eq ""} {
        error [format "Spares: no free site near (%.1f, %.1f)" $x $y]
    }
    set site [list full {*}$found]
    lappend sites $site
    puts [format "Spares: filling group at (%.2f, %.2f) for a sample %.1f um away at (%.1f, %.1f)" \
        {*}$found $worst $x $y]
    set updated {}
    foreach sample $samples distance $distances {
        set reach [expr {abs([lindex $sample 0] - [lindex $site 1]) + abs([lindex $sample 1] - [lindex $site 2])}]
        lappend updated [expr {min($distance, $reach)}]
    }
    set distances $updated
}

set full_count    0
set channel_count 0
foreach site $sites {
    if {[lindex $site 0] eq "full"} {
        incr full_count
    } else {
        incr channel_count
    }
}
puts [format "Spares: %d full groups, %d on the %.1f um grid (%d grid points dropped) and %d filling gaps, %d gate-only groups in %d channels" \
    $full_count [expr {$grid_count - $channel_count}] $spare_pitch $dropped [expr {[llength $sites] - $grid_count}] \
    $channel_count [llength $channels]]
puts [format "Spares: %d samples of the placeable area, farthest %.1f um from a group centre" [llength $samples] $worst]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

set clock_net [[$block findBTerm core_clk] getNet]

proc row_at {y} {
    global block
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} {
            return $row
        }
    }
    error "Spares: no row at y $y"
}

proc snap_to_site {x} {
    global site_width
    return [expr {round($x / $site_width) * $site_width}]
}

# Cells go into two rows around the site, each row centred on it.
proc place_group {name kind centre_x centre_y} {
    global block db spare_full_group spare_channel_group spare_rows clock_net row_height
    set layout [expr {$kind eq "full" ? $spare_full_group : $spare_channel_group}]
    set instances [dict create]
    foreach {role master_name} $layout {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "Spares: no master $master_name"
        }
        dict set instances $role [odb::dbInst_create $block $master ${name}_$role]
    }

    set low_net [odb::dbNet_create $block ${name}_low]
    [[dict get $instances tielo] findITerm L] connect $low_net
    dict for {role inst} $instances {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            $iterm connect $low_net
        }
    }
    if {[dict exists $instances icg]} {
        set icg [dict get $instances icg]
        [$icg findITerm CLK] connect $clock_net
        set gated_net [odb::dbNet_create $block ${name}_gclk]
        [$icg findITerm GCLK] connect $gated_net
        foreach role {dff_0 dff_1} {
            [[dict get $instances $role] findITerm CLK] connect $gated_net
        }
    }

    set first_row [row_at [expr {$centre_y - $row_height / 2}]]
    set first_y   [um [[$first_row getBBox] yMin]]
    set row_index 0
    foreach roles [dict get $spare_rows $kind] {
        set row   [row_at [expr {$first_y + $row_index * $row_height + $row_height / 2}]]
        set width 0.0
        foreach role $roles {
            set width [expr {$width + [um [[[dict get $instances $role] getMaster] getWidth]]}]
        }
        set x [snap_to_site [expr {$centre_x - $width / 2}]]
        foreach role $roles {
            set inst [dict get $instances $role]
            $inst setOrient [$row getOrient]
            $inst setLocation [dbu $x] [[$row getBBox] yMin]
            $inst setPlacementStatus PLACED
            set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
        }
        incr row_index
    }

    # Repair must neither size nor remove the gates and ties. The clock
    # gate and flops stay free, since the tree builder reconnects their
    # clock pins and stops on a dont_touch cell.
    dict for {role inst} $instances {
        if {$role ni {icg dff_0 dff_1}} {
            $inst setDoNotTouch 1
        }
    }
    $low_net setDoNotTouch 1
}

set serial [dict create full 0 channel 0]
foreach site $sites {
    lassign $site kind x y
    set tag  [expr {$kind eq "full" ? "f" : "c"}]
    set name [format "%s%s%02d" $spare_prefix $tag [dict get $serial $kind]]
    dict incr serial $kind
    place_group $name $kind $x $y
}

global_connect

# ---------------------------------------------------------------------------
# Spread
# ---------------------------------------------------------------------------

# Cells are not legal yet, so their spread is only reported here. The
# spare check holds the routed cells to the reach.
set centres {}
foreach site $sites {
    lappend centres [lrange $site 1 2]
}
set worst 0.0
set worst_cell ""
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match ${spare_prefix}* [$inst getName]]} {
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    set box [$inst getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set nearest 1e9
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [format "%s at (%.1f, %.1f)" [$inst getName] $x $y]
    }
}
puts [format "Spares: %.1f um2 in %d groups" $spare_area [llength $sites]]
puts [format "Spares: farthest placed cell %.1f um from a group centre, %s" $worst $worst_cell]

save_stage 8b_spares
