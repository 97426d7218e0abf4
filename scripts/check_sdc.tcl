# ===========================================================================
# check_sdc.tcl : read back one hand-off SDC on netlist and SPEF
# ===========================================================================

set design  $::env(DESIGN)
set mode    $::env(VIEW_MODE)
set sdc     $::env(SDC_FILE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failed  0

proc fail {message} {
    global mode failed
    puts "SDC $mode: FAIL, $message"
    set failed 1
}

# ---------------------------------------------------------------------------
# Self-contained
# ---------------------------------------------------------------------------

set file [open $sdc]
set text [read $file]
close $file
foreach pattern {{^\s*source\s} {/opt/signoff} {at_mean_arrival} {set_port_budget}} {
    if {[regexp -line -- $pattern $text line]} {
        fail "refers to something outside the file: [string trim $line]"
    }
}

# ---------------------------------------------------------------------------
# Hand-off netlist and parasitics at SS
# ---------------------------------------------------------------------------

foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $::env(MACRO_LIB)

read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Every driver without parasitics must be one that loads nothing, such as an
# unread macro output or adder carry.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> name]} {
        continue
    }
    incr unannotated
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        fail "$name drives loads but has no parasitics"
    }
}
if {[regexp {Found ([0-9]+) partially} $annotation -> partial] && $partial > 0} {
    fail "$partial drivers have part of their parasitics"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Warnings are taken with the output, so a name that matches nothing fails
# the check as an error does.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$status} {
    fail "read_sdc stopped: $error"
}
foreach line [split $messages "\n"] {
    if {[string match -nocase "*warning*" $line] || [string match -nocase "*error*" $line]} {
        fail [string trim $line]
    }
}

# The expected clock periods (ps) come from the grade's constraints, as
# CLOCK_PERIODS "core_clk P axi_clk P", so a view of the wrong grade fails.
set periods $::env(CLOCK_PERIODS)
if {[llength $periods] == 0 || [llength $periods] % 2} {
    fail "CLOCK_PERIODS is not a list of clocks and periods: '$periods'"
    set periods {}
}
dict for {name period} $periods {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        fail "no clock $name"
    } elseif {abs([get_property $clock period] - $period) > 0.01} {
        fail "$name has a period of [get_property $clock period], not $period"
    }
}
if {[llength [all_clocks]] != [dict size $periods]} {
    fail "clocks [get_name [all_clocks]]"
}

# Timing constraints that did not read whole would say nothing.
if {$failed} {
    exit 1
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set setup_ps [format %.1f [sta::time_sta_ui $setup]]
set hold_ps  [format %.1f [sta::time_sta_ui $hold]]
puts "SDC $mode: [llength [split [string trim $text] \n]] lines, [llength [split [string trim $messages] \n]] messages from read_sdc"
puts "SDC $mode: netlist [llength [get_cells *]] instances, $unannotated unloaded drivers without parasitics"
puts "SDC $mode: worst slack at SS, setup $setup_ps ps, hold $hold_ps ps"
if {$setup < 0 || $hold < 0} {
    fail "negative slack at SS"
}
if {!$failed} {
    puts "SDC $mode: PASS"
}
exit $failed
