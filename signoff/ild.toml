# =============================================================================
# ild.toml : sign-off configuration of the flat decoder block
# =============================================================================

include = ["signoff/ild.limits.toml", "signoff/ild_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/ild/synth.v"
def = "build/ild/final.def"
gds = "build/ild/final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc = ["constraints/ild.sdc"]
vars = { ILD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ild.sdc"]
vars = { ILD_MODE = "shift" }
