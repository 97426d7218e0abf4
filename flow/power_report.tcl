# ===========================================================================
# power_report.tcl : stage power at TT with the workload's activity
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set report_dir    $::env(POWER_DIR)
set stage_spef    [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : ""}]
set min_annotated $::env(POWER_MIN_ANNOTATED)

foreach name {power.rpt instances.tsv activity.tsv unannotated.txt summary.txt} {
    file delete -force $report_dir/$name
}

foreach file [list $::env(STAGE_ODB) $::env(ACTIVITY_FILE) $::env(POWER_LIMITS) \
                   $::env(MACRO_LIB) $::env(SDC_FILE) $stage_spef] {
    if {$file ne "" && ![file isfile $file]} {
        error "Power: no file $file"
    }
}

# ---------------------------------------------------------------------------
# Typical libraries and the stage
# ---------------------------------------------------------------------------

foreach vt $vt_flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $::env(MACRO_LIB)
read_db $::env(STAGE_ODB)

# Without a SPEF the wires are estimated from global routes, so the stage
# must have them and no detailed wires, which the estimate would not see.
if {$stage_spef eq ""} {
    set guided 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            error "Power: [file tail $::env(STAGE_ODB)] has detailed routes, and no SPEF was given"
        }
        if {[llength [$net getGuides]] > 0} {
            incr guided
        }
    }
    if {$guided == 0} {
        error "Power: [file tail $::env(STAGE_ODB)] has no global routes to estimate the wires from"
    }
}

# ---------------------------------------------------------------------------
# Activity and constraints
# ---------------------------------------------------------------------------

# The dump is read ahead of the constraints. Once the clocks exist, the pins
# of the ungated clock tree report their clock's activity, and the dumped
# toggles of the clock ports can no longer be read back.
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
foreach port [get_ports *] {
    dict set dumped [get_full_name $port] [lindex [get_property $port activity] 0]
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Pins annotated
# ---------------------------------------------------------------------------

# Every signal pin of a placed cell counts, the macros' included. Pins of
# the ungated tree take their clock's activity and all others must be
# named in the dump.
set pin_count 0
set sources {}
set unannotated {}
set stream [open $report_dir/activity.tsv w]
puts $stream "pin\ttransitions_per_s\tduty\tsource"
foreach pin [get_pins -of_objects [get_cells *]] {
    lassign [get_property $pin activity] density duty source
    puts $stream [join [list [get_full_name $pin] $density $duty $source] \t]
    incr pin_count
    dict incr sources $source
    if {$source ni {vcd clock}} {
        lappend unannotated [get_full_name $pin]
    }
}
close $stream

set stream [open $report_dir/unannotated.txt w]
puts -nonewline $stream [join $unannotated \n]
close $stream

if {$pin_count == 0} {
    error "Power: the stage has no cell pins"
}
set annotated_pct [expr {100.0 * ($pin_count - [llength $unannotated]) / $pin_count}]
puts "Power: $pin_count pins by source: $sources"
if {$annotated_pct < $min_annotated} {
    error [format "Power: %.2f%% of %d pins annotated, under the floor of %s%%" \
               $annotated_pct $pin_count $min_annotated]
}

# A clock that ran at another period in the bench would leave the tree and
# the data pins on different rates.
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {![dict exists $dumped $name]} {
            error "Power: clock [get_name $clock] has its source $name on no port"
        }
        set wanted [lindex [get_property $source activity] 0]
        set seen   [dict get $dumped $name]
        if {abs($seen - $wanted) > 0.01 * $wanted} {
            error "Power: $name toggles ${seen}/s in the activity and ${wanted}/s in the constraints"
        }
    }
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {$stage_spef ne ""} {
    read_spef $stage_spef
} else {
    estimate_parasitics -global_routing
}

# ---------------------------------------------------------------------------
# Configured macro power
# ---------------------------------------------------------------------------

# Liberty gives only the macros' pin power. The rest is set per master in
# the limits, as macro_mw.MASTER = MW under [power], at the grade's clock.
set macro_mw {}
set section ""
set stream [open $::env(POWER_LIMITS)]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> section]} {
        continue
    }
    if {$section eq "power" &&
        [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master value]} {
        dict set macro_mw $master $value
    }
}
close $stream

set configured_mw 0.0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    if {![dict exists $macro_mw [$master getName]]} {
        error "Power: no macro_mw.[$master getName] under \[power\] in $::env(POWER_LIMITS)"
    }
    set configured_mw [expr {$configured_mw + [dict get $macro_mw [$master getName]]}]
    incr macro_count
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_power -digits 6 > $report_dir/power.rpt

# Groups in mW
set groups {}
set stream [open $report_dir/power.rpt]
foreach line [split [read $stream] \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
            $line -> group internal switching leakage total]} {
        foreach column {internal switching leakage total} {
            dict set groups $group $column [expr {1000.0 * [set $column]}]
        }
    }
}
close $stream
if {[dict size $groups] != 6} {
    error "Power: the group report has [dict size $groups] of its 6 rows"
}

# Instances in W, sorted by name. The report escapes brackets in instance
# names, so both sides are matched without escapes.
set cells {}
foreach inst [get_cells *] {
    dict set cells [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name]
}
with_output_to_variable text {report_power -instances [get_cells *] -digits 6}
set rows {}
foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
        continue
    }
    set name [string map {\\ {}} $name]
    if {[dict exists $cells $name]} {
        dict set rows $name [list $name [dict get $cells $name] $internal $switching $leakage $total]
    }
}
if {[dict size $rows] != [dict size $cells]} {
    error "Power: the instance report has [dict size $rows] of [dict size $cells] instances"
}
set stream [open $report_dir/instances.tsv w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach name [lsort [dict keys $rows]] {
    puts $stream [join [dict get $rows $name] \t]
}
close $stream

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

proc group_mw {group {column total}} {
    global groups
    return [dict get $groups $group $column]
}

set figures [list \
    total_mw            [expr {[group_mw Total] + $configured_mw}] \
    cell_mw             [expr {[group_mw Total] - [group_mw Macro]}] \
    macro_pin_mw        [group_mw Macro] \
    macro_configured_mw $configured_mw \
    clock_mw            [group_mw Clock] \
    sequential_mw       [group_mw Sequential] \
    combinational_mw    [group_mw Combinational] \
    macro_mw            [expr {[group_mw Macro] + $configured_mw}] \
    internal_mw         [group_mw Total internal] \
    switching_mw        [group_mw Total switching] \
    leakage_mw          [group_mw Total leakage]]

set stream [open $report_dir/summary.txt w]
puts $stream [format "power: %-19s %s" stage [file rootname [file tail $::env(STAGE_ODB)]]]
puts $stream [format "power: %-19s %s" parasitics [expr {$stage_spef ne "" ? "spef" : "global_routes"}]]
puts $stream [format "power: %-19s %.2f" annotated_pct $annotated_pct]
puts $stream [format "power: %-19s %d" macros $macro_count]
foreach {name value} $figures {
    puts $stream [format "power: %-19s %.3f" $name $value]
}
close $stream

# ---------------------------------------------------------------------------
# Static drop per rail
# ---------------------------------------------------------------------------

# With IR_SOURCES (a bump feed point file of sign-off's configuration) the
# grid is solved for each rail at the powers above, the macros at their
# configured figure. This is a planning estimate ahead of routing; its
# layer resistances for M8 and M9, which the platform leaves out, are those
# of the kit's extraction rules.
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
    set supply_volts 0.7
    set sources {VDD {} VSS {}}
    set stream [open $::env(IR_SOURCES)]
    foreach line [split [read $stream] \n] {
        if {[regexp {^sources\.(VDD|VSS)\s*=\s*(.*)$} $line -> net points]} {
            foreach {layer x y} [regsub -all {[][",]} $points " "] {
                dict lappend sources $net [list $x $y]
            }
        }
    }
    close $stream
    foreach net {VDD VSS} {
        if {[llength [dict get $sources $net]] == 0} {
            error "Power: no feed points of $net in $::env(IR_SOURCES)"
        }
    }

    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # The macro clock leaves are created in the tree stage without supply
    # connections, which the finished stage adds. Before that stage they
    # drew no current here, so they are joined to the grid first.
    global_connect
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} {
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $macro_mw [$master getName]]}]
        }
    }
    set_pdnsim_net_voltage -net VDD -voltage $supply_volts
    set_pdnsim_net_voltage -net VSS -voltage 0.0

    set stream [open $report_dir/ir.txt w]
    foreach net {VDD VSS} {
        set vsrc $report_dir/sources_$net.csv
        set file [open $vsrc w]
        foreach point [dict get $sources $net] {
            puts $file [format "%s, %s, 0.5, %s" {*}$point [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
        }
        close $file
        analyze_power_grid -net $net -vsrc $vsrc -voltage_file $report_dir/voltage_$net.csv
        set worst 0.0
        set file [open $report_dir/voltage_$net.csv]
        gets $file
        while {[gets $file line] >= 0} {
            set volts [lindex [split $line ,] end]
            set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
            set worst [expr {max($worst, $drop)}]
        }
        close $file
        puts $stream [format "ir: %-4s worst %.3f mV, %.3f%% of %.2f V, %.3f%% at 1.25 x" $net \
            [expr {1000.0 * $worst}] [expr {100.0 * $worst / $supply_volts}] $supply_volts \
            [expr {125.0 * $worst / $supply_volts}]]
    }
    close $stream
}
