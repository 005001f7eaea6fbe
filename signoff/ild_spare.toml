# =============================================================================
# ild_spare.toml : sign-off configuration of release 2.1, the 900 MHz grade
# with spare cells
# =============================================================================

# Release 2.0's function, RTL, constraints, outline and pins, implemented
# again with clusters of spare cells over the logic (specification Section
# 19). clk at 1.111 ns in func mode, as in release 2.0. The spares are
# unobservable: no output is connected and every input but a flop's clock is
# tied.
include = ["signoff/ild.limits.toml", "signoff/ild_common.toml"]
name = "ild-2.1"
design = "build/g900/design.json"
patience = 3

[files]
synth = "build/g900/synth.v"
def = "build/g21/final.def"
gds = "build/g21/final.gds"

# =============================================================================
# Modes
# =============================================================================

# As release 2.0's: only clk's functional period follows the grade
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

# =============================================================================
# Against release 2.0
# =============================================================================

# Release 2.1 takes release 2.0's place in the core: the same ports, pin
# shapes, pin order and outline
[frozen]
start = "build/g900/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
