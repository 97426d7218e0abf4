# ===========================================================================
# eco.tcl : saturating counters and revision 2 on the 1.0 layout
# ===========================================================================

source flow/setup.tcl

set ::clock_tree_built 1
read_timing
read_db $::env(START_ODB)
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------

# A register goes by the name that synthesis gave it, which is the RTL's
# name with a suffix for the flop kind. The database escapes its brackets.
proc find_register {name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ ""} [$inst getName]]
        if {[string first $name\$ $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

# An input port is read behind its buffer, whose net may take new loads.
proc port_net {port} {
    global block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "ECO: no port $port"
    }
    set buffers {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend buffers [$iterm getInst]
        }
    }
    if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
        error "ECO: port $port does not drive one buffer"
    }
    return [[[lindex $buffers 0] getFirstOutput] getNet]
}

# Endpoints of the change
set counters {count_decode count_exec count_dropped}
set counter_bits 32
foreach counter $counters {
    for {set bit 0} {$bit < $counter_bits} {incr bit} {
        dict set count_flops $counter $bit [find_register "u_axi_regs.$counter\[$bit\]"]
    }
}
set read_flops {}
foreach bit {8 9} {
    dict set read_flops $bit [find_register "u_axi_regs.s_axi_rdata\[$bit\]"]
}

set endpoint_pins {}
dict for {counter bits} $count_flops {
    dict for {bit inst} $bits {
        lappend endpoint_pins "[$inst getName]/D"
    }
}
dict for {bit inst} $read_flops {
    lappend endpoint_pins "[$inst getName]/D"
}

# ---------------------------------------------------------------------------
# Timing before
# ---------------------------------------------------------------------------

proc read_extracted {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# Each figure goes on a line of its own, "eco LABEL: NAME VALUE", for the
# make rules and the run records.
proc report_endpoints {label} {
    global endpoint_pins
    set pins [get_pins $endpoint_pins]
    foreach {name delay corner} {setup_ss_ps max ss hold_ff_ps min ff hold_ss_ps min ss} {
        set path [find_timing_paths -to $pins -path_delay $delay -scene $corner -group_path_count 1]
        puts "eco $label: endpoints_$name [format %.1f [get_property $path slack]]"
    }
    foreach {name command} {
        design_setup_ps {report_worst_slack -max -digits 1}
        design_hold_ps  {report_worst_slack -min -digits 1}
    } {
        with_output_to_variable text $command
        puts "eco $label: $name [lindex $text end]"
    }
}

read_extracted $layout_dir/eco_start.spef
report_endpoints before
report_checks -to [get_pins $endpoint_pins] -path_delay max -group_path_count 4 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $layout_dir/eco_paths_before.rpt

# ---------------------------------------------------------------------------
# Netlist change
# ---------------------------------------------------------------------------

# The incremental router takes the routed state before the netlist changes.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Cells and net pins of the 1.0 database
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# Each new gate is named eco_cell_NAME and drives the net eco_NAME, since
# a Verilog netlist can't give a cell and a net one name. Its target is the
# cell that it is to sit beside.
set new_cells {}
proc gate {name master inputs {near ""}} {
    global block db new_cells
    set cell [$db findMaster ${master}_ASAP7_75t_R]
    if {$cell eq "NULL"} {
        error "ECO: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell eco_cell_$name]
    set net  [odb::dbNet_create $block eco_$name]
    foreach {pin source} $inputs {
        [$inst findITerm $pin] connect $source
    }
    [$inst getFirstOutput] connect $net
    lappend new_cells [list $inst $near]
    return $net
}

proc inst_of_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Moves a register input onto a new net
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Sources. The registers have only QN, so each gives its inverse.
set reset_flop   [find_register u_axi_reset.rst]
set reset_n      [pin_net $reset_flop QN]
set aw_held_n    [pin_net [find_register u_axi_regs.aw_held] QN]
set w_held_n     [pin_net [find_register u_axi_regs.w_held] QN]
set b_pending_n  [pin_net [find_register u_axi_regs.b_pending] QN]
set aw_valid     [port_net s_axi_awvalid]
set w_valid      [port_net s_axi_wvalid]
for {set bit 0} {$bit < 12} {incr bit} {
    set held_n($bit) [pin_net [find_register "u_axi_regs.aw_addr\[$bit\]"] QN]
    set port($bit)   [port_net "s_axi_awaddr\[$bit\]"]
    set read($bit)   [port_net "s_axi_araddr\[$bit\]"]
}
set write_near [find_register u_axi_regs.w_held]

# The reset register's output already drives a long net at a high slew, so
# the new loads hang on a buffer beside it.
set reset_n [gate reset_n BUFx2 [list A $reset_n] $reset_flop]

# Write of this cycle: AW and W each held or taken now
set aw_held    [gate aw_held INVx1 [list A $aw_held_n] $write_near]
set w_held     [gate w_held INVx1 [list A $w_held_n] $write_near]
set aw_ok      [gate aw_ok AO32x1 [list A1 $aw_valid A2 $reset_n A3 $b_pending_n B1 $aw_held B2 $aw_held] $write_near]
set w_ok       [gate w_ok AO32x1 [list A1 $w_valid A2 $reset_n A3 $b_pending_n B1 $w_held B2 $w_held] $write_near]
set write_now  [gate write_now AND2x2 [list A $aw_ok B $w_ok] $write_near]
set reset      [gate reset INVx1 [list A $reset_n] $write_near]

# Counter offsets 0x010, 0x014 and 0x018, from the held address
set held_high  [gate held_high AND4x1 [list A $held_n(11) B $held_n(10) C $held_n(9) D $held_n(8)] $write_near]
set held_mid   [gate held_mid AND4x1 [list A $held_n(7) B $held_n(6) C $held_n(5) D $held_n(1)] $write_near]
set held_low   [gate held_low AND3x1 [list A $held_high B $held_mid C $held_n(0)] $write_near]
set held_4     [gate held_4 INVx1 [list A $held_n(4)] $write_near]
set held_base  [gate held_base AND2x2 [list A $held_low B $held_4] $write_near]
set held_2     [gate held_2 INVx1 [list A $held_n(2)] $write_near]
set held_3     [gate held_3 INVx1 [list A $held_n(3)] $write_near]
set held_hit(count_decode)  [gate held_hit_decode AND3x1 [list A $held_base B $held_n(3) C $held_n(2)] $write_near]
set held_hit(count_exec)    [gate held_hit_exec AND3x1 [list A $held_base B $held_n(3) C $held_2] $write_near]
set held_hit(count_dropped) [gate held_hit_dropped AND3x1 [list A $held_base B $held_3 C $held_n(2)] $write_near]

# and from the address port
set port_high  [gate port_high NOR3x1 [list A $port(11) B $port(10) C $port(9)] $write_near]
set port_mid   [gate port_mid NOR3x1 [list A $port(8) B $port(7) C $port(6)] $write_near]
set port_low   [gate port_low NOR3x1 [list A $port(5) B $port(1) C $port(0)] $write_near]
set port_base  [gate port_base AND4x1 [list A $port_high B $port_mid C $port_low D $port(4)] $write_near]
set port_2_n   [gate port_2_n INVx1 [list A $port(2)] $write_near]
set port_3_n   [gate port_3_n INVx1 [list A $port(3)] $write_near]
set port_hit(count_decode)  [gate port_hit_decode AND3x1 [list A $port_base B $port_3_n C $port_2_n] $write_near]
set port_hit(count_exec)    [gate port_hit_exec AND3x1 [list A $port_base B $port_3_n C $port(2)] $write_near]
set port_hit(count_dropped) [gate port_hit_dropped AND3x1 [list A $port_base B $port(3) C $port_2_n] $write_near]

# 1 where every net of the list is low, from the inverted register outputs
proc all_low {name nets near} {
    set level {}
    set index 0
    foreach {first second third} $nets {
        set inputs [list A $first]
        set master INVx1
        if {$second ne ""} {
            lappend inputs B $second
            set master NOR2x1
        }
        if {$third ne ""} {
            lappend inputs C $third
            set master NOR3x1
        }
        lappend level [gate ${name}_[incr index] $master $inputs $near]
    }
    while {[llength $level] > 3} {
        set next {}
        foreach {first second third fourth} $level {
            set inputs [list A $first]
            if {$second eq ""} {
                lappend next $first
                continue
            }
            lappend inputs B $second
            set master AND2x2
            if {$third ne ""} {
                lappend inputs C $third
                set master AND3x1
            }
            if {$fourth ne ""} {
                lappend inputs D $fourth
                set master AND4x1
            }
            lappend next [gate ${name}_[incr index] $master $inputs $near]
        }
        set level $next
    }
    return $level
}

# Each counter saturates where its sum carries out of bit 31. A cycle's
# events add at most 3 (decode, execute) or 15 (dropped), below bit k = 2
# or 4. The sum then carries out of bit 31 exactly where bits 31 to k are
# all ones and bit k of the sum is 0, in a cycle with neither a reset nor a
# write to the counter. Bit k of the sum settles long before bit 31, which
# ends the longest path of the adder. The clamp sets every bit of the next
# count.
set carry_bit [dict create count_decode 2 count_exec 2 count_dropped 4]
set bytes 4
foreach counter $counters {
    set short [lindex [split $counter _] end]
    set low   [dict get $carry_bit $counter]
    set top   [dict get $count_flops $counter 31]
    set upper_n {}
    for {set bit 31} {$bit >= $low} {incr bit -1} {
        lappend upper_n [pin_net [dict get $count_flops $counter $bit] QN]
    }
    set next_low [pin_net [dict get $count_flops $counter $low] D]

    set full [all_low full_$short $upper_n [dict get $count_flops $counter 24]]
    set full_inputs {}
    foreach net $full pin {A B C} {
        if {$net ne ""} {
            lappend full_inputs $pin $net
        }
    }
    set full_n [gate full_${short}_n [dict get {1 INVx1 2 NAND2x1 3 NAND3x1} [llength $full]] $full_inputs $top]

    set hit   [gate hit_$short AO22x1 [list A1 $aw_held A2 $held_hit($counter) B1 $aw_held_n B2 $port_hit($counter)] $write_near]
    set block_count [gate block_$short AO21x1 [list A1 $write_now A2 $hit B $reset] $top]
    set clamp [gate clamp_$short NOR3x2 [list A $full_n B $next_low C $block_count] $top]

    for {set byte 0} {$byte < $bytes} {incr byte} {
        set near  [dict get $count_flops $counter [expr {8 * $byte + 4}]]
        set fanout [gate clamp_${short}_$byte BUFx2 [list A $clamp] $near]
        for {set bit [expr {8 * $byte}]} {$bit < 8 * ($byte + 1)} {incr bit} {
            set flop [dict get $count_flops $counter $bit]
            set next [pin_net $flop D]
            set saturated [gate next_${short}_$bit OR2x2 [list A $next B $fanout] $flop]
            rewire $flop D $saturated
        }
    }
}

# Revision 0x02 in ID bits 15:8, in place of 0x01. ID is offset 0, so the
# read data registers take bit 8 low and bit 9 high for a read of offset 0.
set id_high  [gate id_high NOR3x1 [list A $read(11) B $read(10) C $read(9)] [dict get $read_flops 8]]
set id_mid   [gate id_mid NOR3x1 [list A $read(8) B $read(7) C $read(6)] [dict get $read_flops 8]]
set id_low   [gate id_low NOR3x1 [list A $read(5) B $read(4) C $read(3)] [dict get $read_flops 8]]
set id_least [gate id_least NOR3x1 [list A $read(2) B $read(1) C $read(0)] [dict get $read_flops 8]]
set id_read  [gate id_read AND4x1 [list A $id_high B $id_mid C $id_low D $id_least] [dict get $read_flops 8]]
set id_read_n [gate id_read_n INVx1 [list A $id_read] [dict get $read_flops 8]]

set flop [dict get $read_flops 8]
set revision_8 [gate revision_8 AND2x2 [list A [pin_net $flop D] B $id_read_n] $flop]
rewire $flop D $revision_8
set flop [dict get $read_flops 9]
set revision_9 [gate revision_9 OR2x2 [list A [pin_net $flop D] B $id_read] $flop]
rewire $flop D $revision_9

puts "eco: gates [llength $new_cells]"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Fill and decap give way, every start cell is locked, and the legalizer
# moves each new gate from its target to the nearest free sites.
remove_fillers

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach entry $new_cells {
    lassign $entry inst near
    if {$near eq ""} {
        error "ECO: [$inst getName] has no target"
    }
    $inst setLocation {*}[$near getLocation]
    $inst setOrient [$near getOrient]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set displacement 0.0
foreach entry $new_cells {
    lassign $entry inst near
    lassign [$inst getLocation] x y
    lassign [$near getLocation] near_x near_y
    set distance [expr {(abs($x - $near_x) + abs($y - $near_y)) / 1000.0}]
    set displacement [expr {max($displacement, $distance)}]
}
puts "eco: largest_displacement_um [format %.2f $displacement]"

set fillers {}
foreach tag {R L SL} {
    lappend fillers DECAPx*_ASAP7_75t_$tag FILLER*_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Start cells that moved, were resized or removed
set moved 0
set resized 0
set removed 0
foreach {name entry} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
        continue
    }
    lassign $entry master location
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location} {
        incr moved
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before] + $removed}]
puts "eco: cells_added $added"
puts "eco: cells_removed $removed"
puts "eco: cells_moved $moved"
puts "eco: cells_resized $resized"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

# Only nets whose pins changed lose their wires: the new nets, the old
# next-state and read nets, and the sources that gained a load.
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $pins_before $name]
        || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
        dict set rerouted $name $net
    }
}
foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: nets_rerouted [dict size $rerouted]"

global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. The nets of the pins that it names then lose their
# wires too, and the route runs again.
set route_options [list \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer    [lindex [split $signal_layers -] 1] \
    -output_drc           $layout_dir/eco_drc.rpt \
    -verbose              1]
set route_tries 3
for {set try 1} {$try <= $route_tries} {incr try} {
    if {![catch {detailed_route {*}$route_options} message]} {
        break
    }
    set stuck {}
    foreach word [regexp -all -inline {\S+/\S+} $message] {
        set iterm [$block findITerm [string trimright $word ".,;:"]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend stuck [$iterm getNet]
        }
    }
    if {![string match *DRT-1231* $message] || [llength $stuck] == 0 || $try == $route_tries} {
        error $message
    }
    puts "eco: DRT-1231 on [llength $stuck] pins, their nets are routed again"
    foreach net $stuck {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

set report     [open $layout_dir/eco_drc.rpt r]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: route_violations $violations"

write_db  $layout_dir/eco_finish.odb
write_def $layout_dir/eco_finish.def

if {$violations > 0} {
    error "ECO: $violations routing violations left, see eco_drc.rpt"
}

# ---------------------------------------------------------------------------
# Timing after
# ---------------------------------------------------------------------------

read_extracted $layout_dir/eco_finish.spef
report_endpoints after
report_checks -to [get_pins $endpoint_pins] -path_delay max -group_path_count 4 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $layout_dir/eco_paths_after.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
