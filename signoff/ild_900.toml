# =============================================================================
# ild_900.toml : sign-off configuration of release 2.0, the 900 MHz grade
# =============================================================================

# A new implementation from RTL in release 1.2's outline and pins: release
# 1.1's function with the grade's patch, clk at 1.111 ns in func mode. The
# locked limits bound clk's period from above (1.25 ns); the goal below holds
# the grade to its own.
include = ["signoff/ild.limits.toml", "signoff/ild_common.toml"]
name = "ild-900"
design = "build/g900/design.json"
patience = 3

[files]
synth = "build/g900/synth.v"
def = "build/g900/final.def"
gds = "build/g900/final.gds"

# =============================================================================
# Modes
# =============================================================================

# Only clk's functional period follows the grade: the port budgets, the
# scan ports' budgets and the crossings' bounds keep their figures.
[[mode]]
name = "func"
sdc = ["constraints/ild.sdc"]
vars = { ILD_MODE = "func", ILD_CLK_PERIOD = "1111" }

[[mode]]
name = "shift"
sdc = ["constraints/ild.sdc"]
vars = { ILD_MODE = "shift" }

# =============================================================================
# Targets of the grade
# =============================================================================

[[goal]]
figure = "period_ns"
max = 1.111
