# routed length per layer and vias per cut layer of every signal net, read
# from a routed database (openroad -python scripts/rc_wires.py DB OUT)

import sys

import odb

ROUTING = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Cont", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

database_path, output_path = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
microns = block.getDbUnitsPerMicron()


def via_cuts(boxes):
    counts = {}
    for box in boxes:
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            counts[layer.getName()] = counts.get(layer.getName(), 0) + 1
    return counts


via_shapes = {}


def via_of(key, via):
    if key not in via_shapes:
        via_shapes[key] = via_cuts(via.getBoxes())
    return via_shapes[key]


decoder = odb.dbWireDecoder()
with open(output_path, "w") as output:
    output.write("\t".join(["net"] + ROUTING + [name + "_vias" for name in CUTS]
                           + [name + "_cuts" for name in CUTS]) + "\n")
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        length = dict.fromkeys(ROUTING, 0)
        vias = dict.fromkeys(CUTS, 0)
        cuts = dict.fromkeys(CUTS, 0.0)
        decoder.begin(wire)
        previous = None
        layer = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
                          odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
                previous = None
                layer = decoder.getLayer().getName()
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint()[:2]
                if previous is not None and layer in length:
                    length[layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                if opcode == odb.dbWireDecoder.VIA:
                    via = decoder.getVia()
                    counts = via_of(("block", via.getName()), via)
                else:
                    via = decoder.getTechVia()
                    counts = via_of(("tech", via.getName()), via)
                for cut, count in counts.items():
                    if cut in vias:
                        vias[cut] += 1
                        cuts[cut] += 1.0 / count
                layer = decoder.getLayer().getName()
        output.write("\t".join([net.getName()]
                               + ["%.3f" % (length[name] / microns) for name in ROUTING]
                               + [str(vias[name]) for name in CUTS]
                               + ["%.3f" % cuts[name] for name in CUTS]) + "\n")
