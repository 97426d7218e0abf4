# ===========================================================================
# macros.tcl : register-file columns, channels and halos
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 2_pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]

# ---------------------------------------------------------------------------
# Copies by bank and reader
# ---------------------------------------------------------------------------

# Bank b0 holds even blocks and b1 odd blocks. Copies named u_* serve the
# predictor-update reader, x_* the execute reader and d_* the decode reader.
# Each copy has its slot, a column and a tier, in the build's settings.
set copies [dict create]
set macro_width  0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![regexp {u_b([01])_(([a-z])[a-z0-9_]*)[./]u_macro$} $name -> bank copy reader]} {
        error "macro $name does not follow the bank and copy naming"
    }
    if {![dict exists $macro_slots b${bank}_$copy]} {
        error "macro $name has no slot in the settings"
    }
    dict set copies b${bank}_$copy [list $inst $reader]
    set macro_width  [um [$master getWidth]]
    set macro_height [um [$master getHeight]]
}
foreach key [dict keys $macro_slots] {
    if {![dict exists $copies $key]} {
        error "slot $key of the settings has no macro"
    }
}

# ---------------------------------------------------------------------------
# Columns and tiers
# ---------------------------------------------------------------------------

# From the west: the port band, which is also the pin channel of the first
# column, then the columns in the settings' order. A column whose pins face
# west keeps a channel of channel_width to its west, and one whose pins
# face east keeps it to its east. A west-facing column right of an
# east-facing one stands back to back with it, where neither has pins.
set band_width    10.0
set channel_width [expr {[info exists macro_channel] ? $macro_channel : 6.5}]
set x_grid        0.432
set y_grid        0.048

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set column_x {}
set previous ""
foreach column $macro_columns {
    set orientation [lindex $column 0]
    if {$previous eq ""} {
        set x [snap [expr {$core_llx + $band_width}] $x_grid]
    } elseif {$orientation eq "R0" || $previous eq "MY"} {
        set x [snap [expr {[lindex $column_x end] + $macro_width + $channel_width}] $x_grid]
    } else {
        set x [snap [expr {[lindex $column_x end] + $macro_width}] $x_grid]
    }
    lappend column_x $x
    set previous $orientation
}

# Tiers stand close above a south band and leave the rest of the height to
# the lanes under the north edge. The gaps between tiers get no rows and
# serve as routing channels.
set south_band 10.0
set tier_gap   3.0
set tier_count 0
foreach column $macro_columns {
    set tier_count [expr {max($tier_count, [lindex $column 1])}]
}
set tier_y {}
for {set tier 0} {$tier < $tier_count} {incr tier} {
    lappend tier_y [snap [expr {$core_lly + $south_band + $tier * ($macro_height + $tier_gap)}] $y_grid]
}
puts [format "Macros: north band of %.1f um above the columns" \
    [expr {$core_ury - [lindex $tier_y end] - $macro_height}]]

# Update copies face west (R0, pins on the west edge) and execute and
# decode copies face east (MY).
dict for {key slot} $macro_slots {
    lassign [dict get $copies $key] inst reader
    lassign $slot column tier
    lassign [lindex $macro_columns $column] orientation height
    if {$tier >= $height} {
        error "slot $key is above the $height tiers of column $column"
    }
    if {($reader eq "u") != ($orientation eq "R0")} {
        error "slot $key puts a copy of reader $reader into a column facing the other way"
    }
    set x [lindex $column_x $column]
    set y [lindex $tier_y $tier]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "Macro: %-32s column %d tier %d (%7.3f, %7.3f) %s" [$inst getName] $column $tier $x $y $orientation]
}

# ---------------------------------------------------------------------------
# Channel blockages
# ---------------------------------------------------------------------------

# The channels between columns are kept for pin access and for the hold and
# repair buffers of the macro pins, so the global placer must leave them
# empty. Soft blockages let the later buffering steps use them. A channel
# runs the height of the column whose pins it serves.
set column_bottom [lindex $tier_y 0]
for {set column 1} {$column < [llength $macro_columns]} {incr column} {
    set left  [expr {[lindex $column_x [expr {$column - 1}]] + $macro_width}]
    set right [lindex $column_x $column]
    if {[lindex $macro_columns $column 0] eq "MY" && [lindex $macro_columns [expr {$column - 1}] 0] eq "R0"} {
        continue
    }
    set served [expr {[lindex $macro_columns $column 0] eq "R0" ? $column : $column - 1}]
    set top [expr {[lindex $tier_y [expr {[lindex $macro_columns $served 1] - 1}]] + $macro_height}]
    create_blockage -region [list $left $column_bottom $right $top] -soft
}

save_stage 3_macros
