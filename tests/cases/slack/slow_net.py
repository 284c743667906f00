#!/usr/bin/env python3
# A copy of an extraction with every capacitance of one net scaled, the net
# found by a pin that it drives (INSTANCE/PIN), for the slack comparison to
# fail on.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("out")
parser.add_argument("--pin", required=True)
parser.add_argument("--factor", type=float, default=50.0)
args = parser.parse_args()

with open(args.spef) as text:
    lines = text.read().split("\n")

names = {}
for line in lines:
    found = re.match(r"^(\*\d+) (\S+)$", line)
    if found:
        names[found.group(1)] = found.group(2).replace("\\", "")
    elif line.startswith("*PORTS") or line.startswith("*D_NET"):
        break
instance, _, pin = args.pin.rpartition("/")
index = next((key for key, name in names.items() if name == instance), None)
if index is None:
    sys.exit(f"slow_net: no instance {instance} in {args.spef}")

# the net sections, and the one that holds the pin
start = None
chosen = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
    elif start is not None and line.startswith(f"*I {index}:{pin} "):
        chosen = start
        break
if chosen is None:
    sys.exit(f"slow_net: no net reaches {args.pin} in {args.spef}")

def scaled(value):
    return f"{float(value) * args.factor:g}"

fields = lines[chosen].split()
lines[chosen] = f"{fields[0]} {fields[1]} {scaled(fields[2])}"
number = chosen + 1
in_caps = False
while not lines[number].startswith("*END"):
    if lines[number].startswith("*CAP"):
        in_caps = True
    elif lines[number].startswith("*"):
        in_caps = False
    elif in_caps and lines[number].strip():
        fields = lines[number].split()
        lines[number] = " ".join(fields[:-1] + [scaled(fields[-1])])
    number += 1
net = names.get(lines[chosen].split()[1], lines[chosen].split()[1])
print(f"slow_net: net {net} to {args.pin}, capacitance times {args.factor:g}")

with open(args.out, "w") as text:
    text.write("\n".join(lines))
