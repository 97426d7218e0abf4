# ===========================================================================
# check_abstract.tcl : read back the block's abstract LEF
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set design   $::env(DESIGN)
set expected $::env(EXPECTED_PORTS)
set failed   0

proc fail {message} {
    global failed
    puts "Abstract: FAIL, $message"
    set failed 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster $design]
set tech   [ord::get_db_tech]
set dbu    [$tech getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]

# ---------------------------------------------------------------------------
# Pins by side and layer
# ---------------------------------------------------------------------------

set side_layers {west {M4 M6} east {M4 M6} north {M3 M5} south {M3 M5}}
set signal_pins 0
set supply_pins {}
set table {}
foreach term [$master getMTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_pins $name
        continue
    }
    incr signal_pins
    set shapes [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]
    if {[llength $shapes] != 1} {
        fail "$name has [llength $shapes] shapes"
        continue
    }
    set box   [lindex $shapes 0]
    set layer [[$box getTechLayer] getName]
    set sides {}
    if {[$box xMin] == 0}       { lappend sides west }
    if {[$box xMax] == $width}  { lappend sides east }
    if {[$box yMin] == 0}       { lappend sides south }
    if {[$box yMax] == $height} { lappend sides north }
    if {[llength $sides] != 1} {
        fail "$name touches the edges [list $sides]"
        continue
    }
    set side [lindex $sides 0]
    if {$layer ni [dict get $side_layers $side]} {
        fail "$name is on $layer at the $side edge"
    }

    # The platform lays every track a quarter pitch from the origin.
    set tech_layer [$box getTechLayer]
    set pitch      [$tech_layer getPitch]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {($centre - $pitch / 4) % $pitch != 0} {
        fail "$name is off the $layer tracks"
    }
    dict incr table "$side $layer"
}

puts [format "Abstract: %-6s %-5s %6s" side layer pins]
foreach side {west east north south} {
    foreach layer [dict get $side_layers $side] {
        set count [expr {[dict exists $table "$side $layer"] ? [dict get $table "$side $layer"] : 0}]
        puts [format "Abstract: %-6s %-5s %6d" $side $layer $count]
    }
}

if {$signal_pins != $expected} {
    fail "$signal_pins signal pins, the routed block has $expected ports"
}
if {[llength $supply_pins]} {
    fail "supply pins [join $supply_pins]"
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------

set blocked {}
foreach box [$master getObstructions] {
    dict lappend blocked [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Every routing layer but M7 is blocked over the whole die.
foreach layer {M1 M2 M3 M4 M5 M6 M8 M9} {
    set whole 0
    if {[dict exists $blocked $layer]} {
        foreach box [dict get $blocked $layer] {
            if {$box eq [list 0 0 $width $height]} {
                set whole 1
            }
        }
    }
    if {!$whole} {
        fail "$layer is not blocked over the whole die"
    }
}

# An M7 track is free for the top when its wire keeps the layer's spacing to
# every obstruction. Every obstruction runs the full height of the die.
set m7         [$tech findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing    [$m7 getSpacing]
set pitch      [$m7 getPitch]
set offset     [expr {$pitch / 4}]
set bands      [lsort -integer -index 0 [dict get $blocked M7]]
foreach box $bands {
    if {[lindex $box 1] != 0 || [lindex $box 3] != $height} {
        fail "M7 obstruction $box does not span the die"
    }
}

set tracks 0
set free   {}
for {set x $offset} {$x + $half_width <= $width} {incr x $pitch} {
    incr tracks
    set clear 1
    foreach box $bands {
        if {$x + $half_width + $spacing > [lindex $box 0] && $x - $half_width - $spacing < [lindex $box 2]} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free $x
    }
}

# Free tracks in runs: the first run's start, its width in tracks and the
# distance to the next run give the pattern.
set runs {}
set start [lindex $free 0]
set last  $start
foreach x [lrange $free 1 end] {
    if {$x != $last + $pitch} {
        lappend runs [list $start $last]
        set start $x
    }
    set last $x
}
lappend runs [list $start $last]

set share [expr {100.0 * [llength $free] / $tracks}]
puts [format "Abstract: M7 %d of %d tracks free for the top (%.1f%%), in %d runs" [llength $free] $tracks $share [llength $runs]]
foreach run [lrange $runs 0 1] {
    lassign $run first final
    puts [format "Abstract: M7 run of %d tracks, centres %.3f to %.3f um" \
        [expr {($final - $first) / $pitch + 1}] [expr {double($first) / $dbu}] [expr {double($final) / $dbu}]]
}
if {[llength $runs] > 1} {
    puts [format "Abstract: M7 runs repeat every %.3f um" \
        [expr {double([lindex $runs 1 0] - [lindex $runs 0 0]) / $dbu}]]
}
if {$share < 100.0 / 3 - 0.1} {
    fail "only [format %.1f $share]% of the M7 tracks are free, a third is reserved"
}

puts [format "Abstract: %.3f x %.3f um, %d signal pins (expected %d), supply pins: %d" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $signal_pins $expected [llength $supply_pins]]
if {!$failed} {
    puts "Abstract: PASS"
}
exit $failed
