# ===========================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 5_power_grid

set block [ord::get_db_block]
set db    [ord::get_db]

# The flow's own scan replacement crashes on this kit, so the swap is done
# on the database. Each flop is rebuilt under its own name with D, CLK and
# QN on the same nets and SE on scan_en. SI stays open until the chains are
# stitched after the first placement.
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin        [scan_twin_of $master_name]
    if {$twin eq ""} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name] && ![string match DFFASRHQN* $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Clock gates inferred by synthesis have their test enable tied low. In
# shift every gate must pass the clock, so each SE is moved to scan_en.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr gates
    }
}

# New instances join the supply nets by the rules of the power grid stage.
global_connect

puts "Scan swap: $swapped flops replaced by scan flops"
puts "Scan swap: $gates clock gates moved to scan_en"
if {[llength $kept] > 0} {
    error "Scan swap: [llength $kept] flops have no scan twin, such as [lindex $kept 0]"
}

save_stage 6_scan_swap
