# ===========================================================================
# check_abstract.tcl : read back the block's abstract LEF
# ===========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set design   $::env(DESIGN)
set expected $::env(EXPECTED_PORTS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(ABSTRACT_LEF)
set master [[ord::get_db] findMaster $design]

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set signal_pins 0
set supply_pins {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_pins [$term getName]
    } else {
        incr signal_pins
    }
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------

set blocked {}
foreach box [$master getObstructions] {
    dict incr blocked [[$box getTechLayer] getName]
}
set missing {}
foreach layer {M7 M8 M9} {
    if {![dict exists $blocked $layer]} {
        lappend missing $layer
    }
}

puts "Abstract: [$master getWidth] x [$master getHeight] dbu, $signal_pins signal pins (expected $expected), supply pins: [llength $supply_pins]"
puts "Abstract: obstruction shapes by layer: $blocked"

set failed 0
if {$signal_pins != $expected} {
    puts "Abstract: FAIL, pin count differs from the routed block's ports"
    set failed 1
}
if {[llength $supply_pins]} {
    puts "Abstract: FAIL, supply pins [join $supply_pins]"
    set failed 1
}
if {[llength $missing]} {
    puts "Abstract: FAIL, no obstructions on [join $missing]"
    set failed 1
}
if {!$failed} {
    puts "Abstract: PASS"
}
exit $failed
