# ===========================================================================
# settings_16lane.tcl : outline, pins, macros and grid, 16 lanes
# ===========================================================================

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Frozen at RTL freeze from the netlist of release 1.1 at 62% utilization
set outline_sites 2553
set outline_rows  614

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

set pin_plan pins_1.1.txt

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Columns from the west, each with its orientation and height in tiers:
# three columns of update copies facing west, two of execute and decode
# copies facing east. Slots count tiers from the south, and bank b0 takes
# the upper two.
set macro_columns {
    {R0 4} {R0 4} {R0 4} {MY 4} {MY 4}
}
set macro_slots {
    b0_u_meta0   {0 3}  b0_u_meta1   {0 2}
    b0_u_snap    {1 3}  b0_u_startpc {1 2}
    b0_u_target  {2 3}
    b0_x_startpc {3 3}  b0_x_target  {3 2}
    b0_d_snap    {4 3}  b0_x_snap    {4 2}
    b1_u_meta0   {0 1}  b1_u_meta1   {0 0}
    b1_u_snap    {1 1}  b1_u_startpc {1 0}
    b1_u_target  {2 1}
    b1_x_startpc {3 1}  b1_x_target  {3 0}
    b1_d_snap    {4 1}  b1_x_snap    {4 0}
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# M8 and M9 straps, one set a line: layer, nets (both or one), width,
# spacing, pitch, offset and count (0 for as many as fit)
set grid_meshes {
    {M8 both 1.600 2.400 8.000 1.000 0}
    {M9 both 1.600 2.400 8.000 1.000 0}
}
