#!/usr/bin/env python3
import json
import sys

source, target, top, clock = sys.argv[1:5]

design = json.load(open(source))
module = design["modules"][top]
cells = module["cells"]
clock_bits = module["ports"][clock]["bits"]
if len(clock_bits) != 1:
    sys.exit(f"{clock} is not one bit")
clock_bit = clock_bits[0]

# gate latches
latch_enable = {}
for name, cell in cells.items():
    if cell["type"] == "$dlatch":
        connections = cell["connections"]
        if connections["EN"] != [clock_bit] or int(cell["parameters"]["EN_POLARITY"], 2) != 0:
            sys.exit(f"latch {name} is not open while {clock} is low")
        for q, d in zip(connections["Q"], connections["D"]):
            latch_enable[q] = d

# gated clocks
gated = {}
for name, cell in cells.items():
    if cell["type"] in ("$and", "$logic_and") and len(cell["connections"]["Y"]) == 1:
        a = cell["connections"]["A"][0]
        b = cell["connections"]["B"][0]
        if a == clock_bit and b in latch_enable:
            gated[cell["connections"]["Y"][0]] = latch_enable[b]
        elif b == clock_bit and a in latch_enable:
            gated[cell["connections"]["Y"][0]] = latch_enable[a]
if len(gated) != len(latch_enable):
    sys.exit(f"{len(latch_enable)} gate latches but {len(gated)} gated clocks")

# registers behind each gate
with_enable = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe"}
moved = 0
for name, cell in cells.items():
    connections = cell["connections"]
    if cell["type"] in with_enable and connections["CLK"][0] in gated:
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            sys.exit(f"register {name} takes the falling edge of a gated clock")
        connections["EN"] = [gated[connections["CLK"][0]]]
        connections["CLK"] = [clock_bit]
        cell["type"] = with_enable[cell["type"]]
        cell["port_directions"]["EN"] = "input"
        cell["parameters"]["EN_POLARITY"] = format(1, "032b")
        moved += 1

# no other reader of a gated clock
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        if cell["port_directions"].get(port) == "input" and any(bit in gated for bit in bits):
            sys.exit(f"{name}.{port} reads a gated clock")

json.dump(design, open(target, "w"), indent=1)
print(f"{len(gated)} clock gates, {moved} registers given their gate's enable")
