# ===========================================================================
# power_grid.tcl : rails, straps, M8 and M9 meshes, macro grids
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 4_taps

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

# The nets get no block pins. The bumps feed them on M9 alone.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# M7 straps in the kept part of M7
# ---------------------------------------------------------------------------

# The M7 obstructions repeat at a fixed pitch. One VDD and VSS pair goes
# into every second gap between them, clear of both neighbours.
set m7_edges {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend m7_edges [list [$box xMin] [$box xMax]]
    }
}
set m7_edges     [lsort -integer -index 0 $m7_edges]
set m7_period    [expr {double([lindex $m7_edges 2 0] - [lindex $m7_edges 1 0]) / $dbu}]
set m7_gap_start [expr {double([lindex $m7_edges 0 1]) / $dbu}]
set m7_gap       [expr {$m7_period - double([lindex $m7_edges 1 1] - [lindex $m7_edges 1 0]) / $dbu}]
set m7_width     0.544
set m7_spacing   1.500
set m7_margin    [expr {($m7_gap - 2 * $m7_width - $m7_spacing) / 2}]
set m7_offset    [expr {$m7_gap_start + $m7_margin + $m7_width / 2 - double([$core xMin]) / $dbu}]
puts [format "Power grid: M7 pairs at %.3f um pitch, %.3f um clear of the obstructions" \
    [expr {2 * $m7_period}] $m7_margin]

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch [expr {2 * $m7_period}] -offset $m7_offset
foreach mesh $grid_meshes {
    lassign $mesh layer nets width spacing pitch offset count
    set options [list -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset]
    if {$nets ne "both"} {
        lappend options -nets $nets
    }
    if {$count > 0} {
        lappend options -number_of_straps $count
    }
    add_pdn_stripe {*}$options
}

# Vias above M6 need wider cut pitches than the defaults, which break the
# cut spacing rules of V6, V7 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Register-file macros
# ---------------------------------------------------------------------------

# The supply pins are horizontal M4 bars across each macro. M5 straps over
# the macro pick them up and meet the M6 straps of the core grid. Offsets
# count from the edge of the halo and mirror with the macro, so four pairs
# centred on the macro stay inside the bars in either orientation.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.840 -pitch 1.920 -offset 1.760 \
    -number_of_straps 4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
# The grid has no terminals until the bump sources are given to sign-off.
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals

save_stage 5_power_grid
