#!/usr/bin/env python3
# =============================================================================
# design_json.py : design description of a speed grade
# =============================================================================

# Arguments: the patched copy's description (its paths already point into
# the copy), clk's period in ps, and the output. clk's period and target
# become the grade's, so that the bench and the power figures run at it.

import json
import sys

source, period_ps, output = sys.argv[1:4]
period_ns = round(float(period_ps) / 1000.0, 6)
with open(source) as handle:
    design = json.load(handle)

clocks = [clock for clock in design['clocks'] if clock['port'] == 'clk']
if len(clocks) != 1:
    sys.exit('design_json.py: %s has %d entries for clk' % (source, len(clocks)))
clocks[0]['period_ns'] = period_ns
clocks[0]['target_ns'] = period_ns

with open(output, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
