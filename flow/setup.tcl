# ===========================================================================
# setup.tcl : libraries, corners, constraints and shared settings
# ===========================================================================

set design      pistachio_dru
set layout_dir  $::env(LAYOUT_DIR)
set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set vt_flavours {RVT LVT SLVT}

# Outline, pins, macros and grid of the build
source $::env(BUILD_SETTINGS)

# ---------------------------------------------------------------------------
# Physical views
# ---------------------------------------------------------------------------

proc read_physical {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeregfile_64x64.lef
}

# ---------------------------------------------------------------------------
# Timing corners
# ---------------------------------------------------------------------------

# The register-file macro has one typical view. It is loaded at both corners
# and derated by the mode's constraints.
proc read_timing {} {
    global lib_dir vt_flavours
    define_corners ss ff
    foreach {corner suffix} {ss SS ff FF} {
        foreach vt $vt_flavours {
            foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$release.lib.gz
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
        }
        read_liberty -corner $corner $::env(MACRO_LIB)
    }
}

# Behind the clock tree the SDC counts port budgets from the registers' mean
# clock arrival, so the wires are estimated before it is read.
proc read_constraints {} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        estimate_parasitics -placement
    }
    read_sdc $::env(SDC_FILE)
}

# Failing setup endpoints by class, for the stages' reports
source [file join [file dirname [info script]] path_classes.tcl]

# A stage may take options that only the router of tools/ knows from a hook
# file of the same name there.
proc run_hook {name} {
    set hook [file join $::env(HOOK_DIR) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# M8 and M9 carry power only.
set signal_layers  M2-M7
set clock_layers   M4-M7

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set tap_master     TAPCELL_ASAP7_75t_R
set lockup_master  DLLx1_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* SDF*}

# Hold repair may also use the RVT delay cells, barred elsewhere with the
# other xp sizes. One HB4xp67 gives about 36 ps at FF for 0.36 fJ a
# transition, where a chain of BUFx2 takes two or three cells at 0.6 fJ each.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Scan twins of the plain flops, by drive strength. SDFH has only QN, so a
# swapped flop keeps its polarity and the chains invert at every stage.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_chains 16

# ---------------------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------------------

proc load_stage {name} {
    global layout_dir
    read_timing
    read_db $layout_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    global layout_dir
    write_db $layout_dir/$name.odb
    write_def $layout_dir/$name.def
}

proc scan_twin_of {master_name} {
    global scan_twins
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> base vt]} {
        return ""
    }
    if {![dict exists $scan_twins $base]} {
        return ""
    }
    return "[dict get $scan_twins $base]_ASAP7_75t_$vt"
}
