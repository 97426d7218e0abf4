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


# ---------------------------------------------------------------------------
# Spare groups
# ---------------------------------------------------------------------------

# Cells of a full group by role, one master each, and the gate-only group
# of the macro pin channels. Every spare instance and net starts with the
# prefix.
set spare_prefix spare_
set spare_full_group {
    nand2_0 NAND2x1_ASAP7_75t_R   nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R    nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R     inv_1   INVx1_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R   oai22   OAI22x1_ASAP7_75t_R
    xor2    XOR2x2_ASAP7_75t_R    and2    AND2x2_ASAP7_75t_R
    buf     BUFx4_ASAP7_75t_R
    dff_0   DFFHQNx1_ASAP7_75t_R  dff_1   DFFHQNx1_ASAP7_75t_R
    icg     ICGx1_ASAP7_75t_R
    tielo   TIELOx1_ASAP7_75t_R   tiehi   TIEHIx1_ASAP7_75t_R
}
set spare_channel_group {
    nand2_0 NAND2x1_ASAP7_75t_R   nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0  NOR2x1_ASAP7_75t_R    nor2_1  NOR2x1_ASAP7_75t_R
    inv_0   INVx1_ASAP7_75t_R     inv_1   INVx1_ASAP7_75t_R
    aoi22   AOI22x1_ASAP7_75t_R   oai22   OAI22x1_ASAP7_75t_R
    xor2    XOR2x2_ASAP7_75t_R    and2    AND2x2_ASAP7_75t_R
    buf     BUFx4_ASAP7_75t_R
    tielo   TIELOx1_ASAP7_75t_R   tiehi   TIEHIx1_ASAP7_75t_R
}

# Rows of a group from the south, west to east
set spare_rows {
    full {
        {dff_0 icg dff_1 tielo tiehi}
        {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 aoi22 oai22 xor2 and2 buf}
    }
    channel {
        {nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1 tielo tiehi}
        {aoi22 oai22 xor2 and2 buf}
    }
}

# Full groups on a square grid, clear of the core edge and of the macro
# halos, each nudged off a keep-out by at most the nudge. A gap between
# macro columns of at least the channel width takes one gate-only group per
# tier. Every placeable spot must lie within the reach of a group's centre,
# less the slack left for legalization.
set spare_pitch       18.0
set spare_margin       1.0
set spare_halo         1.0
set spare_nudge        3.0
set spare_channel_min  2.0
set spare_reach       20.0
set spare_slack        1.0

# ---------------------------------------------------------------------------
# Scan order
# ---------------------------------------------------------------------------

# Chains keep the placement order of scan stitch (placement), or are
# relinked behind the clock tree so that the flops of each clock leaf
# follow one another (leaf). The leaf order took most hold cells off the
# scan links but raised power, so it is left off (runs/scan_order.rst).
set scan_order placement

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The ECO stage repairs on, and the routed block is timed, checked and
# handed off with, the SPEF of flow/extract.tcl, which equals sign-off's
# extraction (flow/layout.mk). The layout tool's own extraction reads hold
# up to 1.3 ps optimistic here.
set open_parasitics 1
