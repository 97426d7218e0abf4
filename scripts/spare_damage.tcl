# ===========================================================================
# spare_damage.tcl : damaged copies of the routed spare groups
# ===========================================================================

source $::env(BUILD_SETTINGS)

set damage $::env(SPARE_DAMAGE)
if {$damage ni {input group tiehi dont_touch scan}} {
    error "Spares: unknown damage '$damage'"
}

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "Spares: no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest instance to a spare cell that passes a test of its name and
# master, and the distance in database units
proc nearest {spare test} {
    global block spare_prefix damage
    lassign [centre $spare] x y
    set best ""
    set best_distance 1e12
    foreach inst [$block getInsts] {
        if {[string match ${spare_prefix}* [$inst getName]] || ![apply $test $inst]} {
            continue
        }
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "Spares: nothing near [$spare getName] for the $damage damage"
    }
    return $best
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Gates, ties and low nets are dont_touch, which the database enforces on
# every connection, so it is lifted for the edit and set again after it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
    }
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    if {$old ne "NULL"} {
        $old setDoNotTouch $old_touch
    }
    $inst setDoNotTouch $touch
}

# ---------------------------------------------------------------------------
# Damage
# ---------------------------------------------------------------------------

switch $damage {
    input {
        # One gate input onto the output net of the nearest logic gate.
        # Buffers and inverters are passed over, since they may carry a
        # scan link, and the net must be functional only.
        set gate [find_inst ${spare_prefix}f00_nand2_0]
        set neighbour [nearest $gate {{inst} {
            set master [$inst getMaster]
            expr {[$master getType] eq "CORE" && [$master findMTerm CLK] eq "NULL"
                  && ![regexp {^(BUF|INV|HB)} [$master getName]]
                  && [output_net $inst] ne "NULL" && [[output_net $inst] getSigType] eq "SIGNAL"}
        }}]
        set net [output_net $neighbour]
        reconnect [$gate findITerm A] $net
        set victim "[$gate getName]/A"
        set text "moved onto [$net getName], the output of [$neighbour getName]"
    }
    group {
        set group ${spare_prefix}f01
        set nets {}
        foreach suffix {low gclk} {
            set net [$block findNet ${group}_$suffix]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
                lappend nets $net
            }
        }
        foreach inst [$block getInsts] {
            if {[string match ${group}_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
        }
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        set victim $group
        set text "removed with its nets"
    }
    tiehi {
        set tie [find_inst ${spare_prefix}f02_tiehi]
        $tie setDoNotTouch 0
        odb::dbInst_destroy $tie
        set victim ${spare_prefix}f02
        set text "without its tie-high"
    }
    dont_touch {
        set gate [find_inst ${spare_prefix}c00_xor2]
        $gate setDoNotTouch 0
        set victim [$gate getName]
        set text "with dont_touch cleared"
    }
    scan {
        # The flop goes into the chain link nearest to it: D on the QN net
        # of one scan flop and QN onto the SI pin of the next.
        set flop [find_inst ${spare_prefix}f03_dff_0]
        set next [nearest $flop {{inst} {
            set master [[$inst getMaster] getName]
            if {![string match SDFH* $master]} {
                return 0
            }
            set link [[$inst findITerm SI] getNet]
            if {$link eq "NULL"} {
                return 0
            }
            foreach iterm [$link getITerms] {
                if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                    return 1
                }
            }
            return 0
        }}]
        set link [[$next findITerm SI] getNet]
        reconnect [$flop findITerm D] $link
        [$next findITerm SI] disconnect
        set inserted [odb::dbNet_create $block scan_damage_link]
        [$flop findITerm QN] connect $inserted
        [$next findITerm SI] connect $inserted
        set victim [$flop getName]
        set text "between [$link getName] and [$next getName]/SI"
    }
}

puts "Spares: damaged, $victim $text"
write_db $::env(SPARE_DAMAGED_ODB)
