# ===========================================================================
# pistachio_dru_8lane.toml : sign-off configuration of the 8-lane derivative
# ===========================================================================

# The derivative is the RTL built with DRU_LANES_8, on its own outline, at
# the base grade. Its bump feed points are generated from its power grid by
# make LANES=8 bumps. The rest is shared with the 16-lane block.
include = ["signoff/pistachio_dru_8lane.limits.toml", "signoff/pistachio_dru_8lane.bumps.toml",
           "signoff/pistachio_dru.common.toml"]
design  = "design_8lane.json"

# The derivative's database, in its own build folder
[files]
synth = "build/8lane/synth/pistachio_dru.v"
def   = "build/8lane/layout/16_finish.def"
gds   = "build/8lane/layout/pistachio_dru.gds"

# The register-file macro, with the typical view of this database's build
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "build/8lane/views/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Modes, with the constraints of the base grade
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1180mhz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_1180mhz.sdc"]
