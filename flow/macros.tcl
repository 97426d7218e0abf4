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
set groups [dict create]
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
    set side [expr {$reader eq "u" ? "west" : "east"}]
    dict lappend groups $bank,$side [list $copy $inst]
    set macro_width  [um [$master getWidth]]
    set macro_height [um [$master getHeight]]
}

# ---------------------------------------------------------------------------
# Columns and tiers
# ---------------------------------------------------------------------------

# From the west: the port band, which is also the pin channel of the first
# column, three columns facing west, then two facing east. The third and
# fourth columns stand back to back, where neither has pins. Every pin edge
# keeps a channel of at least channel_width.
set band_width    10.0
set channel_width 6.5
set x_grid        0.432
set y_grid        0.048

proc snap {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

set u1 [snap [expr {$core_llx + $band_width}] $x_grid]
set u2 [snap [expr {$u1 + $macro_width + $channel_width}] $x_grid]
set u3 [snap [expr {$u2 + $macro_width + $channel_width}] $x_grid]
set x1 [snap [expr {$u3 + $macro_width}] $x_grid]
set x2 [snap [expr {$x1 + $macro_width + $channel_width}] $x_grid]
set west_columns [list $u1 $u2 $u3]
set east_columns [list $x2 $x1]

# Four tiers stand close above a south band and leave the rest of the
# height to the lanes under the north edge. The gaps between tiers get no
# rows and serve as routing channels. Bank b0 takes the upper two tiers.
set south_band 10.0
set tier_gap   3.0
foreach tier {3 2 1 0} {
    lappend tiers [snap [expr {$core_lly + $south_band + $tier * ($macro_height + $tier_gap)}] $y_grid]
}
puts [format "Macros: north band of %.1f um above the columns" \
    [expr {$core_ury - [lindex $tiers 0] - $macro_height}]]
set bank_tiers [dict create 0 [lrange $tiers 0 1] 1 [lrange $tiers 2 3]]

# Copies fill the columns of their reader in name order, nearest column
# first and upper tier first. Update copies face west (R0, pins on the west
# edge) and execute and decode copies face east (MY).
foreach bank {0 1} {
    foreach side {west east} {
        set columns     [expr {$side eq "west" ? $west_columns : $east_columns}]
        set orientation [expr {$side eq "west" ? "R0" : "MY"}]
        set slot 0
        foreach entry [lsort -index 0 [dict get $groups $bank,$side]] {
            lassign $entry copy inst
            set column [lindex $columns [expr {$slot / 2}]]
            set y      [lindex [dict get $bank_tiers $bank] [expr {$slot % 2}]]
            place_macro -macro_name [$inst getName] -location [list $column $y] \
                -orientation $orientation -exact
            $inst setPlacementStatus FIRM
            puts [format "Macro: %-32s bank %d %-5s (%7.3f, %7.3f) %s" \
                [$inst getName] $bank $side $column $y $orientation]
            incr slot
        }
    }
}

# ---------------------------------------------------------------------------
# Channel blockages
# ---------------------------------------------------------------------------

# The channels between columns are kept for pin access and for the hold and
# repair buffers of the macro pins, so the global placer must leave them
# empty. Soft blockages let the later buffering steps use them.
set column_bottom [lindex $tiers end]
set column_top    [expr {[lindex $tiers 0] + $macro_height}]
foreach {left right} [list $u1 $u2 $u2 $u3 $x1 $x2] {
    create_blockage -region [list [expr {$left + $macro_width}] $column_bottom $right $column_top] -soft
}

save_stage 3_macros
