# ===========================================================================
# pistachio_dru_1250mhz.toml : sign-off configuration of the 1.25 GHz grade
# ===========================================================================

# The bump feed points are generated from the power grid by make bumps. The
# rest that both grades share is in pistachio_dru.common.toml.
include = ["signoff/pistachio_dru_1250mhz.limits.toml", "signoff/pistachio_dru.bumps.toml",
           "signoff/pistachio_dru.common.toml"]
design  = "design_1250mhz.json"

# The 16-lane database that both grades judge
[files]
synth = "build/synth/pistachio_dru.v"
def   = "build/layout/16_finish.def"
gds   = "build/layout/pistachio_dru.gds"

# The register-file macro, with the typical view of this database's build
[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------------------
# Modes, with the constraints of this grade
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1250mhz.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift_1250mhz.sdc"]
