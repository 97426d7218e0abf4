# ===========================================================================
# netlist.tcl : Verilog netlist of one stage database
# ===========================================================================

# Taps, fillers and other cells without logic are written as empty
# instances, which simulation models and the equivalence check drops.
read_db $::env(STAGE_ODB)
write_verilog $::env(NETLIST_FILE)
