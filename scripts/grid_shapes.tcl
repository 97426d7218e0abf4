# ===========================================================================
# grid_shapes.tcl : special wires and vias of VDD and VSS
# ===========================================================================

read_db $::env(GRID_DB)
set block [ord::get_db_block]
set out   [open $::env(SHAPES_FILE) w]

# ---------------------------------------------------------------------------
# Wires and vias
# ---------------------------------------------------------------------------

# One line a shape, with its box in database units. The vias are named here
# and defined below, because a via of the same name in another database
# can hold another cut array.
set vias {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            if {![$box isVia]} {
                puts $out "$name [[$box getTechLayer] getName] [$box getWireShapeType] $corners"
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            set via_name [$via getName]
            puts $out "$name via $via_name [$box getViaXY] $corners"
            dict set vias $via_name $via
        }
    }
}

# ---------------------------------------------------------------------------
# Via definitions
# ---------------------------------------------------------------------------

dict for {via_name via} $vias {
    foreach box [$via getBoxes] {
        puts $out "define $via_name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $out
puts "Grid shapes: [dict size $vias] via definitions written to $::env(SHAPES_FILE)"
