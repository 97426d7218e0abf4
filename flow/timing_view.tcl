# ===========================================================================
# timing_view.tcl : Liberty model of the routed block at one corner
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set corner      [string tolower $::env(VIEW_CORNER)]
set suffix      [string toupper $corner]

# ---------------------------------------------------------------------------
# Libraries of this corner only
# ---------------------------------------------------------------------------

# With a second corner loaded, the model takes the slow corner's
# clock-to-output at every corner, which hides hold misses at the top.
define_corners $corner
foreach vt $vt_flavours {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$release.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
read_liberty -corner $corner $::env(MACRO_LIB)

# ---------------------------------------------------------------------------
# Routed block
# ---------------------------------------------------------------------------

read_db $::env(ROUTED_ODB)
read_spef -corner $corner $::env(ROUTED_SPEF)

# The SDC is a run-time copy without set_driving_cell, which the model
# would otherwise add to every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

# The library is named for the grade and corner (VIEW_LIBRARY), so that a
# chip that loads one grade's models cannot mistake another's.
write_timing_model -corner $corner -library_name $::env(VIEW_LIBRARY) -cell_name $design \
    $::env(VIEW_FILE)
