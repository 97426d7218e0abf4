# ===========================================================================
# views.tcl : abstract LEF and netlist of the routed block
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set handoff_dir $::env(HANDOFF_DIR)

read_db $::env(ROUTED_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The block is fed through its bumps alone, so VDD and VSS must not become
# pins. They are taken as signal nets for this session.
foreach name {VDD VSS} {
    [$block findNet $name] setSigType SIGNAL
}

# Every layer in use is blocked over the whole die. M7 is then given back
# to the top on the reserved tracks, which the block's own M7 obstructions
# mark. Each kept band is blocked from the wire edge of its first track to
# that of its last, so the top can use every reserved track at minimum
# spacing, and DESIGNRULEWIDTH keeps the wide band from asking for the
# wide-metal spacing.
set reserved {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
        lappend reserved [list [$box xMin] [$box xMax]]
    }
}
set reserved [lsort -integer -index 0 $reserved]

set m7       [[ord::get_db_tech] findLayer M7]
set spacing  [$m7 getSpacing]
set left     [$die xMin]
set bands    {}
foreach stripe [concat $reserved [list [list [expr {[$die xMax] + $spacing}] {}]]] {
    set right [expr {[lindex $stripe 0] - $spacing}]
    if {$right > $left} {
        lappend bands [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {double($left) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
            [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    }
    if {[lindex $stripe 1] ne ""} {
        set left [expr {[lindex $stripe 1] + $spacing}]
    }
}

set lef_file $handoff_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set file [open $lef_file]
set text [read $file]
close $file
set m7_obstruction "    LAYER M7 DESIGNRULEWIDTH [format %.3f [expr {double([$m7 getWidth]) / $dbu}]] ;\n[join $bands \n]\n"
if {![regsub {    LAYER M7 ;\n(     RECT [^\n]*\n)+} $text $m7_obstruction text]} {
    error "Views: the abstract has no M7 obstruction to replace"
}
set file [open $lef_file w]
puts -nonewline $file $text
close $file
puts "Views: M7 left open on [llength $reserved] reserved stripes, [llength $bands] kept bands blocked"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $handoff_dir/$design.v
