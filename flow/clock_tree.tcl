# ===========================================================================
# clock_tree.tcl : register trees with the macros on their leaves
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 10_detail_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Macro clock pins off the tree
# ---------------------------------------------------------------------------

# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. Their clock pins are taken off core_clk here and put
# on the nearest register leaf once the tree stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "core_clk"} {
            error "Clock tree: [$inst getName]/$pin is not on core_clk"
        }
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins taken off core_clk"

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------

set tree_buffer   BUFx12f_ASAP7_75t_SL
set tree_sizes    {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_slew     55
set tree_skew     35
set cluster_size  24
set cluster_reach 40

# The slew aim is the clock pin limit at the typical corner less the growth
# from typical to slow, because the tree is built at the slow corner.
set_max_transition $tree_slew -clock_path [all_clocks]

set tree_options {}
run_hook clock_tree

# The builder sizes each cell of the tree to its load from three SLVT
# drives, and the root keeps the largest.
clock_tree_synthesis \
    -root_buf                     $tree_buffer \
    -buf_list                     $tree_sizes \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_reach \
    {*}$tree_options

set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ---------------------------------------------------------------------------

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register leaves of core_clk: tree buffers that drive register clock pins
# and nothing else. Clock gates end the search, so no macro is hung behind
# a gate.
set leaves  {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    set others    0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend pending [[[$iterm getInst] findITerm Y] getNet]
            incr others
        } elseif {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
            incr registers
        } else {
            incr others
        }
    }
    set driver [$net getFirstOutput]
    if {$registers > 0 && $others == 0 && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
    }
}
puts "Clock tree: [llength $leaves] register leaves on core_clk"

# A macro clock pin loads as much as fifty register clock pins, so every
# macro gets a leaf buffer of its own. It hangs on the net that feeds the
# nearest register leaf, which puts both macro clocks at the depth of the
# registers. Each such net takes one macro leaf at most: in release 2.0 six
# hung on one net, whose slow edge (61 ps at SS) made the registers of its
# own leaf the latest port registers of the block.
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set macro_index   0
set macro_parents {}
foreach {read_pin write_pin} $macro_clock_pins {
    set macro [$read_pin getInst]
    lassign [centre [$read_pin getBBox]] pin_x pin_y
    set best      ""
    set best_span 0
    foreach leaf $leaves {
        if {[dict exists $macro_parents [[[$leaf findITerm A] getNet] getName]]} {
            continue
        }
        lassign [centre [$leaf getBBox]] x y
        set span [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $span < $best_span} {
            set best      $leaf
            set best_span $span
        }
    }
    set parent [[$best findITerm A] getNet]
    dict set macro_parents [$parent getName] 1
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_${macro_index}_core_clk"]
    set net    [odb::dbNet_create $block "clknet_macro_${macro_index}_core_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $read_pin connect $net
    $write_pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree: %s on %s, beside %s" \
        [$macro getName] [$buffer getName] [$best getName]]
    incr macro_index
}

# ---------------------------------------------------------------------------
# Leaves behind clock gates
# ---------------------------------------------------------------------------

# The builder starts the tree behind each clock gate with the root cell, so
# every gate of four to six registers drove a BUFx12f (3.3 fJ a cycle). A
# BUFx4f (1.1 fJ) carries such a load well within the slew aim, and its
# smaller input speeds up the gate's weak output, so the gated registers
# move about 4 ps earlier at SS.
set gate_leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set gate_leaf_limit  8
set gate_leaves      0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tree_buffer} {
        continue
    }
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set loads [llength [lsearch -all -not [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads <= $gate_leaf_limit} {
        $inst swapMaster $gate_leaf_master
        incr gate_leaves
    }
}
puts "Clock tree: $gate_leaves leaves behind clock gates sized to BUFx4f"

# ---------------------------------------------------------------------------
# Legal placement and tree report
# ---------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_constraints

foreach corner {ss ff} {
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
}
foreach corner {ss ff} {
    foreach clock {core_clk axi_clk} {
        puts [format "Clock tree: %s mean arrival at %s %.1f ps" \
            $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 11_clock_tree
