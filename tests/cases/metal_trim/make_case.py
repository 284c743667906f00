# A small routed block for the metal-only stage's trim step, built from the
# kit's views: one spare NAND2 with a tie cell and a one-sink tie net on each
# input, a second spare beside it, and an inverter whose output net the
# change gives to the first spare's input A. With --shared, a second sink on
# A's tie net makes the kind of shared net that the step must refuse.
import argparse
import os

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
parser.add_argument("--shared", action="store_true")
arguments = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
db = odb.dbDatabase.create()
odb.read_lef(db, os.path.join(platform, "sg13g2_tech.lef"))
library = odb.read_lef(db, os.path.join(platform, "sg13g2_stdcell.lef"))
tech = db.getTech()
chip = odb.dbChip.create(db, tech)
block = odb.dbBlock.create(chip, "metal_trim")
dbu = block.getDbUnitsPerMicron()
block.setDieArea(odb.Rect(0, 0, 40 * dbu, 20 * dbu))
metal1 = tech.findLayer("Metal1")
metal2 = tech.findLayer("Metal2")
via1 = next(via for via in tech.getVias() if via.getBottomLayer() == metal1 and via.getTopLayer() == metal2)


def place(master, name, x, y):
    inst = odb.dbInst.create(block, library.findMaster(master), name)
    inst.setLocation(round(x * dbu), round(y * dbu))
    inst.setPlacementStatus("PLACED")
    return inst


def centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# an L of Metal2 between two pins, with a via down to each
def route(net, pins):
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    (x1, y1) = centre(pins[0])
    for pin in pins[1:]:
        (x2, y2) = centre(pin)
        encoder.newPath(metal1, "ROUTED")
        encoder.addPoint(x1, y1)
        encoder.addTechVia(via1)
        encoder.addPoint(x1, y2 + 2 * dbu)
        encoder.addPoint(x2, y2 + 2 * dbu)
        encoder.addPoint(x2, y2)
        encoder.addTechVia(via1)
    encoder.end()


def tie(spare, pin, x, y):
    name = f"{spare.getName()}_{pin.lower()}"
    cell = place("sg13g2_tielo", f"{name}_tie", x, y)
    net = odb.dbNet.create(block, name)
    cell.findITerm("L_LO").connect(net)
    spare.findITerm(pin).connect(net)
    return net, cell


first = place("sg13g2_nand2_1", "spare_test_nand2_0", 10, 3.78)
second = place("sg13g2_nand2_1", "spare_test_nand2_1", 24, 3.78)
net_a, tie_a = tie(first, "A", 4, 3.78)
net_b, tie_b = tie(first, "B", 16, 3.78)
net_c, tie_c = tie(second, "A", 30, 3.78)
net_d, tie_d = tie(second, "B", 34, 3.78)
if arguments.shared:
    second.findITerm("A").disconnect()
    second.findITerm("A").connect(net_a)
route(net_a, [tie_a.findITerm("L_LO"), first.findITerm("A")]
      + ([second.findITerm("A")] if arguments.shared else []))
route(net_b, [tie_b.findITerm("L_LO"), first.findITerm("B")])
route(net_c, [tie_c.findITerm("L_LO"), second.findITerm("A")])
route(net_d, [tie_d.findITerm("L_LO"), second.findITerm("B")])

driver = place("sg13g2_inv_1", "logic_inv", 4, 11.34)
logic = odb.dbNet.create(block, "logic_net")
driver.findITerm("Y").connect(logic)
for name, sig in (("VDD", "POWER"), ("VSS", "GROUND")):
    supply = odb.dbNet.create(block, name)
    supply.setSpecial()
    supply.setSigType(sig)
    for inst in block.getInsts():
        inst.findITerm(name).connect(supply)

# dont_touch as the flow leaves spares, tie cells and tie nets
for inst in block.getInsts():
    if inst.getName().startswith("spare_"):
        inst.setDoNotTouch(True)
for net in block.getNets():
    if net.getName().startswith("spare_"):
        net.setDoNotTouch(True)

os.makedirs(arguments.out, exist_ok=True)
odb.write_db(db, os.path.join(arguments.out, "start.odb"))
print(f"make_case: {len(block.getInsts())} cells and {len(block.getNets())} nets in {arguments.out}/start.odb"
      + (", spare_test_nand2_0_a shared" if arguments.shared else ""))
