# ===========================================================================
# pins.tcl : ports by interface and edge
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Each interface gets a stretch of its edge in proportion to its port count.
# Within it every bus is kept together in bit order. Stretches follow the
# list from the south end of a side edge and from the west end of the top
# and bottom edges.
proc constrain_edge {edge interfaces} {
    global die dbu
    if {$edge in {left right}} {
        set length [expr {double([$die yMax] - [$die yMin]) / $dbu}]
    } else {
        set length [expr {double([$die xMax] - [$die xMin]) / $dbu}]
    }
    set margin 2.0
    set total  0
    set groups {}
    foreach patterns $interfaces {
        set ports {}
        foreach port [get_ports $patterns] {
            lappend ports [get_name $port]
        }
        lappend groups [lsort -dictionary $ports]
        incr total [llength $ports]
    }
    set begin  $margin
    set usable [expr {$length - 2 * $margin}]
    foreach ports $groups {
        set end [expr {$begin + $usable * [llength $ports] / $total}]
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
        set begin $end
    }
}

# ---------------------------------------------------------------------------
# West: repair, redirect, update and enqueue, south to north
# ---------------------------------------------------------------------------

constrain_edge left {
    repair_*
    redirect_*
    update1_*
    update0_*
    enq1_*
    enq0_*
}

# ---------------------------------------------------------------------------
# East: decode
# ---------------------------------------------------------------------------

constrain_edge right {
    decode_flush_*
    decode1_*
    decode0_*
}

# ---------------------------------------------------------------------------
# North: fetch
# ---------------------------------------------------------------------------

constrain_edge top {
    fetch0_*
    fetch1_*
}

# ---------------------------------------------------------------------------
# South: execute, commit, clocks, resets, scan and AXI4-Lite
# ---------------------------------------------------------------------------

constrain_edge bottom {
    exec0_*
    exec1_*
    exec2_*
    exec3_*
    commit_*
    {core_clk core_rst_n}
    {scan_en scan_in* scan_out*}
    {axi_clk axi_rst_n}
    s_axi_*
}

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 2.0

save_stage 2_pins
