# ===========================================================================
# repair.tcl : port buffers, electrical repair and setup repair
# ===========================================================================

source [file join [file dirname [info script]] setup.tcl]

load_stage 8b_spares

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Ports and electrical rules
# ---------------------------------------------------------------------------

# repair_design also builds the buffer tree of scan_en, which reaches every
# scan flop and clock gate.
buffer_ports -inputs -outputs

# Later repairs must keep every port behind its buffer, or they can hang a
# load on the port net itself. Clock ports stay free for the tree.
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set_dont_touch [get_nets -of_objects $port]
}

repair_design

# ---------------------------------------------------------------------------
# Setup at the slow corner
# ---------------------------------------------------------------------------

# Setup repair runs in rounds with a legal placement after each, so every
# round starts from the wires of cells that the legalizer has moved.
run_hook repair
set repair_rounds 3
for {set round 1} {$round <= $repair_rounds} {incr round} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0.0 -repair_tns 100
    detailed_placement
}

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 9_repair
