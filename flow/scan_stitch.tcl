# ===========================================================================
# scan_stitch.tcl : balanced chains stitched by placement
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 7_global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Follows a clock pin back through clock gates and buffers to its port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc output_net {iterm name} {
    global block
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# ---------------------------------------------------------------------------
# Scan flops in placement order
# ---------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {core_clk axi_clk}} {
        error "Scan stitch: [$inst getName] is clocked from '$port'"
    }
    lappend flops [list $x $y $inst $port]
}
set flops  [lsort -integer -index 0 $flops]
set total  [llength $flops]
set length [expr {$total / $scan_chains}]
set extra  [expr {$total % $scan_chains}]

# Each chain takes a vertical slab of the die with its share of the flops,
# west to east. Inside the slab it runs north through the western half and
# back south through the eastern half, so both of its ends lie near the
# scan ports on the south edge.
proc slab_order {members} {
    set half  [expr {[llength $members] / 2}]
    set west  [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set east  [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    return [concat $west $east]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# Within a chain the axi_clk flops come first, so a chain changes clock at
# most once. A lockup latch on axi_clk, transparent while it is low, holds
# the last AXI bit for half a cycle where the chain passes to core_clk.
set lockup   [$db findMaster $lockup_master]
set buffer   [$db findMaster BUFx2_ASAP7_75t_R]
set first    0
set lockups  0
set listing  [open $layout_dir/scan_chains.txt w]
puts $listing "# scan chains, written by scan_stitch.tcl"

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size    [expr {$length + ($chain < $extra ? 1 : 0)}]
    set members [slab_order [lrange $flops $first [expr {$first + $size - 1}]]]
    incr first $size
    set members [concat \
        [lsearch -all -inline -index 3 $members axi_clk] \
        [lsearch -all -inline -index 3 $members core_clk]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net     [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }

    set previous_port ""
    set previous_inst ""
    set position 0
    foreach member $members {
        lassign $member x y inst port
        if {$previous_port eq "axi_clk" && $port eq "core_clk"} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$chain"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_q_$chain"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            puts $listing "$chain $position [$latch getName] lockup"
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [output_net [$inst findITerm QN] "scan_link_${chain}_$position"]
        puts $listing "$chain $position [$inst getName] $port"
        set previous_port $port
        set previous_inst $inst
        incr position
    }

    # The RTL ties scan_out low. Where a buffer drives the port it is moved
    # from the tie to the last flop, else a buffer is added there.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver  ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    set input [expr {$driver eq "" ? "NULL" : [[$driver getInst] findITerm A]}]
    if {$input ne "NULL"} {
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne ""} {
            $driver disconnect
        }
        set port_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$port_buffer findITerm A] connect $net
        [$port_buffer findITerm Y] connect $out_net
        $port_buffer setLocation {*}[$previous_inst getLocation]
        $port_buffer setPlacementStatus PLACED
    }

    puts [format "Scan stitch: chain %2d, %5d flops" $chain [llength $members]]
}
close $listing

# Tie cells that drove only the scan outputs now drive nothing.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            lappend nets $net
        }
    }
    if {$loads == 0} {
        puts "Scan stitch: [$inst getName] ([[$inst getMaster] getName]) drives nothing and is removed"
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
    }
}

global_connect

puts "Scan stitch: $total flops on $scan_chains chains, $lockups lockup latches"

save_stage 8_scan_stitch
