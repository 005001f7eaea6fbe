#!/usr/bin/env python3
# =============================================================================
# design_json.py : design description of the patched source copy
# =============================================================================

import json
import sys

source, copy, output = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

# Sources, bench and model come from the copy; the specification covers
# both releases and stays where it is.
prefix = copy.rstrip('/') + '/'
design['files'] = [prefix + path for path in design['files']]
design['inc'] = [prefix + path for path in design['inc']]
design['bench']['files'] = [prefix + path for path in design['bench']['files']]
design['bench']['inc'] = [prefix + path for path in design['bench']['inc']]
design['bench']['data'] = [prefix + path for path in design['bench']['data']]
design['model'] = prefix + design['model']

with open(output, 'w') as handle:
    json.dump(design, handle, indent=2)
    handle.write('\n')
