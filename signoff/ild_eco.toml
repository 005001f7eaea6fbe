# =============================================================================
# ild_eco.toml : sign-off configuration of release 1.1's ECO
# =============================================================================

include = ["signoff/ild.limits.toml", "signoff/ild_common.toml"]
name = "ild-1.1"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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

# =============================================================================
# Frozen layout
# =============================================================================

# The ECO edits release 1.0's routed layout: new gates in free sites, no
# standing cell moved or removed, the clock tree and the pins untouched.
[frozen]
start = "build/ild/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# =============================================================================
# ECO targets
# =============================================================================

# Estimated before the first run from the gate edits on release 1.0's
# netlist: 39 gates over the five decoders, none removed, 84 nets with new
# or changed pins. The bounds leave room for a few repair cells and for
# neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 6

[[goal]]
figure = "nets_rerouted"
max = 100
