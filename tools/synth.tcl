# ===========================================================================
# synth.tcl : gatesyn synthesis at the slow corner
# ===========================================================================

# gatesyn tools/synth.tcl OUT_DIR MACRO_LIB SDC FLOOR_PS [DEFINE ..]
lassign $argv out_dir macro_lib sdc floor_ps
set defines [lrange $argv 4 end]

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# RVT comes first and sets the units (ps, fF). The macro's view comes last.
set platform $env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
}
read_liberty $macro_lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef

# ---------------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------------

# Only DFFHQNx1 to x3 have a scan twin (SDFHx1 to x3, same QN output and
# edge), so every other flop and latch is barred. Scan flops and lockup
# latches are placed by the scan step, and the reset synchronizer's
# DFFASRHQNx1 only where the RTL instantiates it. The xp sizes follow the
# platform's own bar.
set_dont_use {
    DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* SDF* ICG*
    *x1p*_ASAP7* *xp*_ASAP7*
}
unset_dont_use ICGx1_ASAP7_75t_R

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set sources [glob rtl/*.sv]
set sources [linsert [lsearch -all -inline -not $sources rtl/dru_pkg.sv] 0 rtl/dru_pkg.sv]
set define_words {}
foreach name $defines {
    lappend define_words -D $name
}
read_slang -top pistachio_dru {*}$define_words {*}$sources

# Registers keep their names, values and polarity so that the netlist can
# be compared with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells ICGx1_ASAP7_75t_R

# Aim at the floor that the make rule derives, 5% under the grade's core_clk
# period, as room for what placement and routing lose. At the given clock a
# build that judges the clock out of reach stops short of it, while a free
# period with a floor reaches the floor.
set_free_period -least $floor_ps

read_sdc -read_dir /opt/signoff $sdc

# Sign-off counts port budgets from the registers' mean clock arrival, but
# synthesis would count them from the clock source and charge its estimated
# tree (about 160 ps) to every output. A given latency of zero makes both
# count alike.
set_clock_latency 0 [all_clocks]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synthesize -effort high -tradeoff 3 -stages $out_dir/stages
write_hints $out_dir/stages

write_netlist $out_dir/pistachio_dru.v

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_results                        > $out_dir/results.rpt
report_estimate -path_count 4         > $out_dir/estimate.rpt
report_checks -as_given -path_count 20 > $out_dir/checks.rpt
report_checks -as_given -path_count 200 -format end > $out_dir/endpoints.rpt
report_cell_usage -flat               > $out_dir/cells.rpt
report_check_types                    > $out_dir/electrical.rpt

# Cell counts, standard cells apart from the macros
set macros 0
set cells 0
set logic 0
set flops 0
set slvt  0
set area  0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {![get_property $cell is_buffer] && ![string match TIE* $master]} {
        incr logic
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
    }
    if {[string match *_SL $master]} {
        incr slvt
    }
}
set summary [open $out_dir/counts.txt w]
puts $summary [format "%-16s %d" macros $macros]
puts $summary [format "%-16s %d" cells $cells]
puts $summary [format "%-16s %d" logic_cells $logic]
puts $summary [format "%-16s %d" flops $flops]
puts $summary [format "%-16s %d" slvt_cells $slvt]
puts $summary [format "%-16s %.1f" slvt_pct [expr {100.0 * $slvt / $cells}]]
puts $summary [format "%-16s %.1f" area_um2 $area]

# Slack by the layout estimate, as the run's FLOW-040 note gives it
set estimate [open $out_dir/estimate.rpt r]
set slack ""
foreach line [split [read $estimate] \n] {
    if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> value]} {
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
}
close $estimate
puts $summary [format "%-16s %s" wns_estimate_ps $slack]
close $summary
