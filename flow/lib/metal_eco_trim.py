# tie nets of the spare inputs that the change takes: each reached its input
# alone, so it goes whole, wires and all
# The tie cell stays in place with its output open. A metal-only change
# keeps every cell, and the floorplan check allows a freed tie cell of a
# spare that the change names as used.
import os
import sys

import odb

out = os.environ["ECO_OUT"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/edited.odb")
block = db.getChip().getBlock()

freed = {}
with open(f"{out}/freed_pins.txt") as listing:
    for line in listing.read().splitlines():
        net, inst, pin = line.split("\t")
        freed.setdefault(net, []).append((inst, pin))

for name, pins in freed.items():
    net = block.findNet(name)
    if net is None:
        sys.exit(f"metal ECO: no tie net {name}")
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    sinks = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
             for iterm in net.getITerms() if not iterm.isOutputSignal()]
    sinks += [bterm.getName() for bterm in net.getBTerms()]
    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("sg13g2_tie"):
        sys.exit(f"metal ECO: {name} is not driven by one tie cell")

    # A net that still reaches a pin was shared by several inputs, as the
    # spares before release 1.3 were. Its wires would have to be cut back,
    # which this step no longer does.
    if sinks:
        sys.exit(f"metal ECO: tie net {name} still reaches {', '.join(sinks)}, so it is no tie net of one sink")
    if len(pins) != 1:
        sys.exit(f"metal ECO: tie net {name} reached {len(pins)} taken inputs, so it is no tie net of one sink")
    if net.getSWires():
        sys.exit(f"metal ECO: tie net {name} carries special wires")

    tie = drivers[0].getInst()
    shapes = 0
    wire = net.getWire()
    if wire is not None:
        shapes = wire.length()
    # odb refuses to disconnect a dont_touch cell (ODB-0370), so the tie cell
    # is released for the removal and held again after it
    held = tie.isDoNotTouch()
    tie.setDoNotTouch(False)
    net.setDoNotTouch(False)
    odb.dbNet_destroy(net)
    tie.setDoNotTouch(held)
    inst, pin = pins[0]
    print(f"metal ECO: tie net {name} of {inst}/{pin} removed with its wire ({shapes} wire operations), "
          f"{tie.getName()} stays with its output open")

odb.write_db(db, f"{out}/edited.odb")
odb.write_def(block, f"{out}/edited.def")
