# ===========================================================================
# settings_8lane.tcl : outline, pins, macros and grid, 8 lanes
# ===========================================================================

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Frozen from the first 8-lane netlist at 62% utilization, 1.2:1
set outline_sites 2220
set outline_rows  534

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# The plan is written once by flow/pin_plan.tcl from these regions, in um
# from the south end of a side edge or the west end of the north and south
# edges, in the 16-lane order of interfaces along each edge.
set pin_plan pins_8lane.txt
set pin_regions {
    left   repair_*        6  24
    left   redirect_*     25  31
    left   update0_*      33  88
    left   enq0_*         90 140
    right  decode_flush_*  4   9
    right  decode0_*     100 142
    top    fetch0_*       30 100
    bottom exec0_*        14  29
    bottom exec1_*        29  44
    bottom exec2_*        44  59
    bottom exec3_*        59  74
    bottom commit_*       74  77
    bottom {core_clk core_rst_n} 77 79
    bottom {scan_en scan_in* scan_out*} 79 84
    bottom {axi_clk axi_rst_n} 84 86
    bottom s_axi_*        86 106
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Three tiers leave a lane band of about 44 um under the north edge across
# the whole width. The first column takes a fourth tier for the tenth update
# copy. Bank b1 fills the lowest tier and the west of the second, bank b0
# the rest, so that each bank's read and write nets stay short. The decode
# copy of b0 sits on top, nearest the lanes.
set macro_channel 6.0
set macro_columns {
    {R0 4} {R0 3} {R0 3} {MY 2} {MY 3} {MY 3}
}
set macro_slots {
    b1_u_meta1   {0 0}  b1_u_startpc {1 0}  b1_u_target  {2 0}
    b1_x_target  {3 0}  b1_x_startpc {4 0}  b1_x_snap    {5 0}
    b1_u_meta0   {0 1}  b1_u_snap    {1 1}  b0_u_startpc {2 1}
    b1_d_snap    {3 1}  b0_x_target  {4 1}  b0_x_startpc {5 1}
    b0_u_meta1   {0 2}  b0_u_snap    {1 2}  b0_u_target  {2 2}
    b0_x_snap    {4 2}  b0_d_snap    {5 2}
    b0_u_meta0   {0 3}
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

# The top row of bumps has one VSS bump between two VDD bumps, so VSS takes
# the wider M8 straps in the north third. The M9 straps of the two nets are
# equal: with VSS favoured on M9 as well, sign-off read 2.09% on VDD and
# 1.77% on VSS at peak (first-pass-8lane), and equal straps take the weaker
# rail down. Offsets count from the core's lower left corner.
set grid_meshes {
    {M8 both 1.600 2.400 8.000  1.000 12}
    {M8 VSS  2.000 0.000 8.000 97.000  6}
    {M8 VDD  1.200 0.000 8.000 101.000 6}
    {M9 VSS  1.600 0.000 8.000  1.000 0}
    {M9 VDD  1.600 0.000 8.000  5.000 0}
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
# extraction (flow/layout.mk).
set open_parasitics 1
