# =============================================================================
# ild_fix.toml : sign-off configuration of release 2.2, the mended grade
# =============================================================================

# Release 2.1 with the grade's RTL mended (grade/ild_2.2.patch), implemented
# anew with spare cells in release 2.1's die and pins. clk at 1.111 ns in
# func mode, as in releases 2.0 and 2.1.
include = ["signoff/ild.limits.toml", "signoff/ild_common.toml"]
name = "ild-2.2"
design = "build/g22/design.json"
patience = 3

[files]
synth = "build/g22/synth.v"
def = "build/g22/final.def"
gds = "build/g22/final.gds"

# =============================================================================
# Modes
# =============================================================================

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
# Against release 2.1
# =============================================================================

# Release 2.2 takes release 2.1's place in the core: the same ports, pin
# shapes, pin order and outline
[frozen]
start = "build/g21/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
