# routing of the changed nets alone, in a scratch database read from the
# edited DEF
# Every other net becomes special, with its wires as special shapes, so
# that the router takes them as fixed and moves none of them. Metal fill is
# left out here and redone around the new wires afterwards.
import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_eco_wires import paths_of  # noqa: E402

out = os.environ["ECO_OUT"]
threads = os.environ.get("NUM_CORES", "4")
bottom = os.environ.get("ECO_BOTTOM_LAYER", "Metal2")
top = os.environ.get("ECO_TOP_LAYER", "Metal4")

tech = Tech()
with open(f"{out}/lefs.txt") as lefs:
    for lef in lefs.read().split():
        tech.readLef(lef)
design = Design(tech)
design.readDef(f"{out}/edited.def")
block = design.getBlock()
db_tech = block.getDataBase().getTech()

with open(f"{out}/changed_nets.txt") as names:
    changed = set(names.read().split())

for fill in block.getFills():
    odb.dbFill_destroy(fill)

held = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.getTechVia() is not None:
                    x, y = shape.getViaXY()
                    odb.dbSBox_create(swire, shape.getTechVia(), x, y, "NONE")
                elif shape.getVia() is not None:
                    x, y = shape.getViaXY()
                    odb.dbSBox_create(swire, shape.getVia(), x, y, "NONE")
                else:
                    box = shape.getBox()
                    odb.dbSBox_create(swire, shape.getTechLayer(), box.xMin(), box.yMin(),
                                      box.xMax(), box.yMax(), "NONE")
        # patches are not among the path shapes
        for path in paths_of(wire):
            for layer, x1, y1, x2, y2 in path["patches"]:
                odb.dbSBox_create(swire, db_tech.findLayer(layer), x1, y1, x2, y2, "NONE")
        odb.dbWire_destroy(wire)
        held += 1
    net.setSpecial()
print(f"metal ECO: {held} nets held as special wires, {len(changed)} nets to route")

for name in changed:
    if block.findNet(name) is None:
        sys.exit(f"metal ECO: changed net {name} is not in the edited DEF")

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {bottom}-{top}")
design.evalTclString(f"global_route -verbose")
design.evalTclString(f"detailed_route -output_drc {out}/route_drc.rpt -verbose 1")

with open(f"{out}/route_drc.rpt") as report:
    violations = report.read().count("violation type:")
if violations:
    sys.exit(f"metal ECO: the changed nets' routes leave {violations} violations ({out}/route_drc.rpt)")

unrouted = [name for name in changed if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]
if unrouted:
    sys.exit(f"metal ECO: {len(unrouted)} changed nets have no wire: {unrouted[:10]}")
design.writeDb(f"{out}/routed_changes.odb")
