# ===========================================================================
# pins.tcl : ports on the pins of the build's plan
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Every pin is placed on the layer and rectangle of the build's pin plan, so
# that the chip's floorplan takes the block as a drop-in. The 16-lane plan,
# pins_1.1.txt, was taken by scripts/pin_plan.py from the abstract that the
# release run of c36cb1c built. Release 1.0 had placed those pins by
# interface and edge, every bus together in bit order, and they stay so. A
# port missing from the plan, or a plan entry without a port, stops the
# stage.
set tech [[ord::get_db] getTech]
set plan_file [file join [file dirname [info script]] $pin_plan]
set plan [open $plan_file]
set placed 0
foreach line [split [read $plan] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line name layer x1 y1 x2 y2
    if {[$block findBTerm $name] eq "NULL"} {
        error "pins: $name of the plan is not a port of the netlist"
    }
    set term [$block findBTerm $name]
    foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin [$tech findLayer $layer] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $pin setPlacementStatus PLACED
    incr placed
}
close $plan
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    error "pins: the plan places $placed pins, the netlist has $ports ports"
}
puts "Pins: $placed of $ports ports placed from [file tail $plan_file]"

save_stage 2_pins
