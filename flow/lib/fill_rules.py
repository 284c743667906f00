#!/usr/bin/env python3
"""The platform's metal fill rules on stdin, with the block's own rules for
Metal1 to Metal5 and less the named layers, on stdout."""
import json
import sys

# shapes from the largest down, since each size fills what the larger left
SHAPES = [(5.0, 5.0), (5.0, 3.0), (3.0, 3.0), (5.0, 1.5), (2.0, 2.0), (1.5, 1.5), (3.0, 1.0), (1.0, 1.0)]

# One free routing track and its spacing between a wire and fill: pitch 0.42
# and spacing 0.21 on the horizontal layers, 0.48 and 0.21 on the vertical
# ones. Fill is spaced wider on the upper layers, whose wires leave them
# nearly empty, so that they land near 40% and well under the 60% maximum.
SPACE_TO_NON_FILL = {"Metal1": 0.65, "Metal2": 0.70, "Metal3": 0.65, "Metal4": 0.70, "Metal5": 0.65}
SPACE_TO_FILL = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.80, "Metal4": 0.80, "Metal5": 2.00}

rules = json.load(sys.stdin)
for layer, space in SPACE_TO_NON_FILL.items():
    if layer not in rules["layers"]:
        sys.exit(f"fill_rules: no fill rule for {layer}")
    shapes = rules["layers"][layer]["non-opc"]
    shapes["width"] = [width for width, _ in SHAPES]
    shapes["height"] = [height for _, height in SHAPES]
    shapes["space_to_non_fill"] = space
    shapes["space_to_fill"] = SPACE_TO_FILL[layer]
for layer in sys.argv[1:]:
    if layer not in rules["layers"]:
        sys.exit(f"fill_rules: no fill rule for {layer}")
    del rules["layers"][layer]
json.dump(rules, sys.stdout, indent=2)
print()
