# ===========================================================================
# pin_plan.tcl : pin plan of a build from its pin regions
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ---------------------------------------------------------------------------
# Regions by interface
# ---------------------------------------------------------------------------

# Every bus stays together in bit order. A region that matches no port, or
# a port that no region takes, stops the run.
set taken [dict create]
foreach {edge patterns begin end} $pin_regions {
    set ports {}
    foreach port [get_ports $patterns] {
        lappend ports [get_name $port]
        dict set taken [get_name $port] 1
    }
    if {[llength $ports] == 0} {
        error "pin plan: region $patterns on $edge matches no port"
    }
    set ports [lsort -dictionary $ports]
    set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $begin $end]
    set buses [dict create]
    foreach name $ports {
        dict lappend buses [regsub {\[[0-9]+\]$} $name ""] $name
    }
    dict for {bus bits} $buses {
        if {[llength $bits] > 1} {
            set_io_pin_constraint -pin_names $bits -group -order
        }
    }
    puts [format "Pin plan: %-28s %4d ports on %-6s %6.1f to %6.1f um" $patterns [llength $ports] $edge $begin $end]
}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $taken [$term getName]]} {
        error "pin plan: port [$term getName] is in no region"
    }
}

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2.0

# ---------------------------------------------------------------------------
# Plan file
# ---------------------------------------------------------------------------

# One line a pin, in the format that the pin stage reads
set plan [open $::env(PIN_PLAN_FILE) w]
puts $plan "# pin plan, written by flow/pin_plan.tcl from the pin regions of [file tail $::env(BUILD_SETTINGS)]"
puts $plan [format "# die %g x %g um; name layer x1 y1 x2 y2 (um)" \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set count 0
foreach term [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set pins [$term getBPins]
    if {[llength $pins] != 1} {
        error "pin plan: [$term getName] has [llength $pins] pins"
    }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} {
        error "pin plan: [$term getName] has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    puts $plan [format "%s %s %g %g %g %g" [$term getName] [[$box getTechLayer] getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    incr count
}
close $plan
puts "Pin plan: $count pins written to [file tail $::env(PIN_PLAN_FILE)]"
