# ===========================================================================
# floorplan.tcl : frozen outline, rows, tracks, M7 reservation
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

read_physical
read_timing
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Area with scan flops
# ---------------------------------------------------------------------------

# The flops are counted at the size of their scan twins, which replace them
# right after this stage.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    set twin [scan_twin_of [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

set core_margin 1.08
set site_width  0.054
set row_height  0.270
set m           $core_margin

# Outline frozen at RTL freeze. It was sized at 62% from the frozen netlist
# with scan flops: (W - 2m)(aspect W - 2m) = area / utilization, with the
# core rounded to whole sites and rows.
set core_width  [expr {$outline_sites * $site_width}]
set core_height [expr {$outline_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $m}]
set die_height  [expr {$core_height + 2 * $m}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
    -site      asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

puts [format "Floorplan: cell area %.1f um2 with scan flops, macro area %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: die %.3f x %.3f um, %.1f um2, aspect %.3f" \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
puts [format "Floorplan: core %.3f x %.3f um, utilization %.2f%%" \
    $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------------------
# M7 reservation
# ---------------------------------------------------------------------------

# The top level crosses the block on a third of the M7 tracks. Every period
# of 96 tracks keeps 64 for the block (its signals and the M7 straps) and
# obstructs 32 over the full height of the die. The phase of the pattern is
# chosen so that the part periods at the two edges keep the share at a third.
# An obstruction covers the wires of its tracks exactly, so the neighbouring
# kept tracks stay usable at minimum spacing.
set m7        [[$db getTech] findLayer M7]
set m7_half   [expr {[$m7 getWidth] / 2}]
set m7_tracks [[$block findTrackGrid $m7] getGridX]
set m7_count  [llength $m7_tracks]
set period    96
set kept      64

set best_phase 0
set best_error $m7_count
for {set phase 0} {$phase < $period} {incr phase} {
    set count 0
    for {set i 0} {$i < $m7_count} {incr i} {
        if {($i + $phase) % $period >= $kept} {
            incr count
        }
    }
    set error [expr {abs($count - $m7_count / 3.0)}]
    if {$error < $best_error} {
        set best_error $error
        set best_phase $phase
    }
}

set die_top  [expr {round($die_height * $dbu)}]
set reserved 0
set run      {}
for {set i 0} {$i <= $m7_count} {incr i} {
    if {$i < $m7_count && ($i + $best_phase) % $period >= $kept} {
        lappend run $i
        continue
    }
    if {[llength $run] > 0} {
        set x1 [expr {[lindex $m7_tracks [lindex $run 0]] - $m7_half}]
        set x2 [expr {[lindex $m7_tracks [lindex $run end]] + $m7_half}]
        odb::dbObstruction_create $block $m7 $x1 0 $x2 $die_top
        incr reserved [llength $run]
        set run {}
    }
}
puts [format "Floorplan: %d of %d M7 tracks reserved for the top level (%.1f%%)" \
    $reserved $m7_count [expr {100.0 * $reserved / $m7_count}]]

save_stage 1_floorplan
