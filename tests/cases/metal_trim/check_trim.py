# The small block after the edit and the trim step against the block before
# them: the taken input's tie net is gone with its wire, its tie cell stays
# in place with its output open and dont_touch, the input is on its new net,
# and every other net keeps its pins and its wire.
import argparse
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def pins(net):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())


def wire_data(net):
    wire = net.getWire()
    if wire is None:
        return None
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--trimmed", required=True)
parser.add_argument("--net", required=True)
parser.add_argument("--input", required=True)
parser.add_argument("--new-net", required=True)
arguments = parser.parse_args()

start_db, start = load(arguments.start)
trimmed_db, trimmed = load(arguments.trimmed)
faults = []

if trimmed.findNet(arguments.net) is not None:
    faults.append(f"tie net {arguments.net} is still there, with pins {', '.join(pins(trimmed.findNet(arguments.net)))}")

tie_name = f"{arguments.net}_tie"
tie_before = start.findInst(tie_name)
tie_after = trimmed.findInst(tie_name)
if tie_before is None:
    faults.append(f"the start block has no tie cell {tie_name}")
elif tie_after is None:
    faults.append(f"tie cell {tie_name} was removed")
else:
    if tie_after.getLocation() != tie_before.getLocation() or tie_after.getOrient() != tie_before.getOrient():
        faults.append(f"tie cell {tie_name} moved")
    outputs = [iterm for iterm in tie_after.getITerms() if iterm.isOutputSignal()]
    if any(iterm.getNet() is not None for iterm in outputs):
        faults.append(f"tie cell {tie_name} still drives a net")
    if not tie_after.isDoNotTouch():
        faults.append(f"tie cell {tie_name} lost dont_touch")

inst_name, pin_name = arguments.input.split("/")
inst = trimmed.findInst(inst_name)
net = inst.findITerm(pin_name).getNet() if inst is not None else None
if net is None or net.getName() != arguments.new_net:
    faults.append(f"{arguments.input} is on {net.getName() if net else 'no net'}, not {arguments.new_net}")

before = {inst.getName() for inst in start.getInsts()}
after = {inst.getName() for inst in trimmed.getInsts()}
if before != after:
    faults.append(f"cells differ: {', '.join(sorted(before ^ after))}")

for old in start.getNets():
    name = old.getName()
    if name in (arguments.net, arguments.new_net) or old.isSpecial():
        continue
    new = trimmed.findNet(name)
    if new is None:
        faults.append(f"net {name} was removed")
    elif pins(new) != pins(old):
        faults.append(f"net {name} changed its pins")
    elif wire_data(new) != wire_data(old):
        faults.append(f"net {name} changed its wire")

for fault in faults:
    print(f"FAIL metal_trim: {fault}")
if faults:
    sys.exit(1)
print(f"PASS metal_trim: {arguments.net} removed with its wire, {tie_name} kept with its output open, "
      f"{arguments.input} on {arguments.new_net}, {len(after)} cells and every other net unchanged")
