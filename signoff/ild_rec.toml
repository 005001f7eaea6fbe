# =============================================================================
# ild_rec.toml : sign-off configuration of release 1.2's recovery
# =============================================================================

include = ["signoff/ild.limits.toml", "signoff/ild_common.toml"]
name = "ild-1.2"
design = "build/eco/design.json"
patience = 3

[files]
synth = "build/eco/synth.v"
def = "build/rec/final.def"
gds = "build/rec/final.gds"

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

# The recovery edits release 1.1's routed layout: delay buffers removed,
# cells swapped to a higher threshold or a smaller drive in place, the
# clock tree, the pins and the logic untouched.
[frozen]
start = "build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# =============================================================================
# Recovery targets
# =============================================================================

# Placement can't be kept, because removed cells count as moved there; no
# standing cell may move, so cells_moved is held at 0 instead.
[[goal]]
figure = "cells_moved"
max = 0

# Estimated before the first run from the dry run of the selection on
# release 1.1's layout: 2,235 delay buffers removed (170.99 um2), 6,986
# threshold swaps and 3,492 smaller drives on 9,836 cells, cell area
# 8,638.94 um2, no cell added; 7,195 nets touched, 8,029 with new wiring
# once routed, the router's neighbours included. Sign-off also counts the
# removed buffers' 2,235 output nets as rerouted, which a first run showed
# (10,291 where the wiring alone gave 8,056), so the bound is 10,264 and
# some room.
[[goal]]
figure = "cells_removed"
min = 1000

[[goal]]
figure = "cell_area_um2"
max = 8640.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 9900

[[goal]]
figure = "nets_rerouted"
max = 10600

# The own power report at TT read 0.58 mW less in its steady window, whose
# register toggle rate is 4.3 times the whole run's that sign-off uses:
# about 0.12 mW of switching and internal power and 0.05 mW of leakage,
# so about 40.05 mW against release 1.1's 40.23.
[[goal]]
figure = "power_mw"
max = 40.15
