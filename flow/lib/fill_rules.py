#!/usr/bin/env python3
"""The platform's metal fill rules on stdin, with the block's own rules for
Metal1 to Metal5 and less the named layers, on stdout."""
import json
import sys

# shapes from the largest down, since each size fills what the larger left
SHAPES = [(5.0, 5.0), (5.0, 3.0), (3.0, 3.0), (5.0, 1.5), (2.0, 2.0), (1.5, 1.5), (3.0, 1.0), (1.0, 1.0)]

# At least one free routing track and its spacing between a wire and fill:
# pitch 0.42 and spacing 0.21 on the horizontal layers, 0.48 and 0.21 on the
# vertical ones. Metal3 to Metal5 carry the long wires and have density to
# spare, so they keep fill farther away: with the fill taken as grounded
# metal, that cut the worst path's loss from 0.25 to 0.16 ns (run fill).
SPACE_TO_NON_FILL = {"Metal1": 0.65, "Metal2": 0.70, "Metal3": 0.80, "Metal4": 1.20, "Metal5": 1.20}
SPACE_TO_FILL = {"Metal1": 0.42, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.80, "Metal5": 1.20}

rules = json.load(sys.stdin)
for layer, space in SPACE_TO_NON_FILL.items():
    if layer not in rules["layers"]:
        sys.exit(f"fill_rules: no fill rule for {layer}")
    rule = rules["layers"][layer]["non-opc"]
    rule["width"] = [width for width, _ in SHAPES]
    rule["height"] = [height for _, height in SHAPES]
    rule["space_to_non_fill"] = space
    rule["space_to_fill"] = SPACE_TO_FILL[layer]
for layer in sys.argv[1:]:
    if layer not in rules["layers"]:
        sys.exit(f"fill_rules: no fill rule for {layer}")
    del rules["layers"][layer]
json.dump(rules, sys.stdout, indent=2)
print()
