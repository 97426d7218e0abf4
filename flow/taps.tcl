# ===========================================================================
# taps.tcl : row cuts around macros and well taps
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 3_macros

# The kit allows 30 um from any cell to a tap; 25 um steps leave room for
# the cut rows beside the macros. Rows end 2 um above and below a macro, a
# micron beyond the halo of its power grid, so the last rail still meets
# the M5 straps there.
set tap_distance 25
set row_halo_x   1.0
set row_halo_y   2.0

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $row_halo_x \
    -halo_width_y   $row_halo_y

save_stage 4_taps
