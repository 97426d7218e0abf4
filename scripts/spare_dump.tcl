# ===========================================================================
# spare_dump.tcl : cells, pins and nets of a stage database
# ===========================================================================

read_db $::env(SPARE_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set dump  [open $::env(SPARE_DUMP).tmp w]

proc um {value} {
    global dbu
    return [format %.4f [expr {double($value) / $dbu}]]
}

proc net_name {object} {
    set net [$object getNet]
    return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

puts $dump "design [$block getName] $dbu"

# ---------------------------------------------------------------------------
# Masters in use
# ---------------------------------------------------------------------------

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
foreach name [lsort [dict keys $masters]] {
    set master [dict get $masters $name]
    set kind [expr {[$master isBlock] ? "block" : "cell"}]
    puts $dump "master $name $kind [um [$master getWidth]] [um [$master getHeight]]"
    foreach mterm [$master getMTerms] {
        puts $dump "mterm $name [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
    }
}

# ---------------------------------------------------------------------------
# Instances and their signal pins
# ---------------------------------------------------------------------------

# Supply pins are left out, since every cell has them on VDD and VSS.
set pins 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $dump [format "inst %s %s %s %d %s %s %s %s" [$inst getName] [[$inst getMaster] getName] \
        [$inst getPlacementStatus] [$inst isDoNotTouch] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [net_name $iterm]
        if {$net ne "-"} {
            puts $dump "pin [$inst getName] [[$iterm getMTerm] getName] $net"
            incr pins
        }
    }
}

# ---------------------------------------------------------------------------
# Nets and ports
# ---------------------------------------------------------------------------

foreach net [$block getNets] {
    puts $dump "net [$net getName] [$net getSigType] [$net isDoNotTouch]"
}
foreach bterm [$block getBTerms] {
    puts $dump "port [$bterm getName] [$bterm getIoType] [net_name $bterm]"
}

puts $dump "end [llength [$block getInsts]] [llength [$block getNets]] $pins"
close $dump
file rename -force $::env(SPARE_DUMP).tmp $::env(SPARE_DUMP)
puts "Spare dump: [llength [$block getInsts]] instances, $pins pins, [llength [$block getNets]] nets of $::env(SPARE_ODB)"
