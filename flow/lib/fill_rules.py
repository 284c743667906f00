#!/usr/bin/env python3
"""The platform's metal fill rules on stdin, less the named layers, on stdout."""
import json
import sys

rules = json.load(sys.stdin)
for layer in sys.argv[1:]:
    if layer not in rules["layers"]:
        sys.exit(f"fill_rules: no fill rule for {layer}")
    del rules["layers"][layer]
json.dump(rules, sys.stdout, indent=2)
print()
