# ===========================================================================
# views.tcl : abstract LEF and netlist of the routed block
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

set handoff_dir $::env(HANDOFF_DIR)

read_db $layout_dir/15_finish.odb

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The block is fed through its bumps alone, so VDD and VSS must not become
# pins. They are taken as signal nets for this session, which drops their
# pins and leaves their M8 and M9 straps among the obstructions.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    [$block findNet $name] setSigType SIGNAL
}
write_abstract_lef $handoff_dir/$design.lef

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $handoff_dir/$design.v
