# ===========================================================================
# path_classes.tcl : failing setup endpoints of a stage, grouped by class
# ===========================================================================

# report_path_classes FILE TITLE writes the failing setup endpoints of the
# session's present timing, one line a class, with each class's count,
# worst slack, TNS and worst path. A stage calls it where it reports its
# slack, so the classes are timed on the same parasitics. A path's class
# comes from its two ends, tried in this order: a port at either end, a
# clock gate's enable, a macro's output, a macro's input, the redirect
# arbiter at either end, a check lane or slot select at the end, other.

proc path_class_master {pin} {
    set cells [get_cells -quiet -of_objects $pin]
    if {$cells eq ""} {
        return ""
    }
    return [get_property $cells ref_name]
}

proc path_class {from to} {
    set from_name [get_full_name $from]
    set to_name   [get_full_name $to]
    if {![string match */* $from_name] || ![string match */* $to_name]} {
        return ports
    }
    if {[string match ICG* [path_class_master $to]]} {
        return clock_gate_enables
    }
    if {[string match fakeregfile* [path_class_master $from]]} {
        return macro_reads
    }
    if {[string match fakeregfile* [path_class_master $to]]} {
        return into_macros
    }
    if {[string match *u_redirect_arb* $from_name] || [string match *u_redirect_arb* $to_name]} {
        return arbiter
    }
    if {[string match *u_check_lane* $to_name] || [string match *u_slot_select* $to_name]} {
        return lane_target_funnel
    }
    return other
}

proc report_path_classes {file title} {
    set classes {ports lane_target_funnel arbiter into_macros macro_reads clock_gate_enables other}
    foreach class $classes {
        set count($class) 0
        set tns($class)   0.0
        set worst($class) ""
        set example($class) ""
    }
    set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
    set total_tns 0.0
    foreach path $paths {
        set slack [expr {[get_property $path slack]}]
        set from  [get_property $path startpoint]
        set to    [get_property $path endpoint]
        set class [path_class $from $to]
        incr count($class)
        set tns($class) [expr {$tns($class) + $slack}]
        set total_tns [expr {$total_tns + $slack}]
        if {$worst($class) eq "" || $slack < $worst($class)} {
            set worst($class) $slack
            set example($class) "[get_full_name $from] -> [get_full_name $to]"
        }
    }
    set out [open $file a]
    puts $out [format "# %s: %d failing setup endpoints, TNS %.1f ps" $title [llength $paths] $total_tns]
    puts $out [format "%-20s %9s %9s %10s  %s" class endpoints worst_ps tns_ps "worst path"]
    foreach class $classes {
        set shown [expr {$worst($class) eq "" ? "-" : [format %.1f $worst($class)]}]
        puts $out [format "%-20s %9d %9s %10.1f  %s" $class $count($class) $shown $tns($class) $example($class)]
    }
    puts $out ""
    close $out
    puts "path classes: $title, [llength $paths] failing endpoints"
}
