# ===========================================================================
# guides.tcl : routing guides of a stage database
# ===========================================================================

read_db $::env(STAGE_ODB)
write_guides $::env(GUIDE_FILE)
