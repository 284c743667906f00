# the changed nets' new wires into the edited database, and metal fill
# taken out where it stands too close to them
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_eco_wires import patches, paths_of  # noqa: E402

out = os.environ["ECO_OUT"]
rules = json.load(open(os.environ["FILL_CONFIG"]))["layers"]

edited = odb.dbDatabase.create()
odb.read_db(edited, f"{out}/edited.odb")
routed = odb.dbDatabase.create()
odb.read_db(routed, f"{out}/routed_changes.odb")
block = edited.getChip().getBlock()
source = routed.getChip().getBlock()
tech = edited.getTech()

with open(f"{out}/changed_nets.txt") as names:
    changed = names.read().split()


def layer_of(layer):
    found = tech.findLayer(layer.getName())
    if found is None:
        sys.exit(f"metal ECO: no layer {layer.getName()}")
    return found


def block_via(via):
    found = block.findVia(via.getName())
    if found is not None:
        return found
    copy = odb.dbVia_create(block, via.getName())
    if via.hasParams():
        params = via.getViaParams()
        copied = odb.dbViaParams()
        copied.setBottomLayer(layer_of(params.getBottomLayer()))
        copied.setCutLayer(layer_of(params.getCutLayer()))
        copied.setTopLayer(layer_of(params.getTopLayer()))
        copied.setXCutSize(params.getXCutSize())
        copied.setYCutSize(params.getYCutSize())
        copied.setXCutSpacing(params.getXCutSpacing())
        copied.setYCutSpacing(params.getYCutSpacing())
        copied.setXBottomEnclosure(params.getXBottomEnclosure())
        copied.setYBottomEnclosure(params.getYBottomEnclosure())
        copied.setXTopEnclosure(params.getXTopEnclosure())
        copied.setYTopEnclosure(params.getYTopEnclosure())
        copied.setNumCutRows(params.getNumCutRows())
        copied.setNumCutCols(params.getNumCutCols())
        copied.setXOrigin(params.getXOrigin())
        copied.setYOrigin(params.getYOrigin())
        copied.setXTopOffset(params.getXTopOffset())
        copied.setYTopOffset(params.getYTopOffset())
        copied.setXBottomOffset(params.getXBottomOffset())
        copied.setYBottomOffset(params.getYBottomOffset())
        copy.setViaParams(copied)
    else:
        for box in via.getBoxes():
            odb.dbBox_create(copy, layer_of(box.getTechLayer()), box.xMin(), box.yMin(),
                             box.xMax(), box.yMax())
    print(f"metal ECO: via {via.getName()} added to the block")
    return copy


# copy the wire path by path, as DEF does
def copy_wire(net, wire):
    rects = patches(wire)
    new = odb.dbWire_create(net)
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    encoder = odb.dbWireEncoder()
    encoder.begin(new)
    points = {}
    last = None
    layer = None
    wire_type = "ROUTED"
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.PATH:
            layer = layer_of(decoder.getLayer())
            wire_type = decoder.getWireType()
            encoder.newPath(layer, wire_type)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = layer_of(decoder.getLayer())
            wire_type = decoder.getWireType()
            x, y = points[decoder.getJunctionValue()]
            encoder.newPath(layer, wire_type)
            encoder.addPoint(x, y)
            last = (x, y)
        elif opcode == odb.dbWireDecoder.SHORT or opcode == odb.dbWireDecoder.VWIRE:
            sys.exit(f"metal ECO: {net.getName()} has a short or virtual path")
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            points[decoder.getJunctionId()] = last = (x, y)
            encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            points[decoder.getJunctionId()] = last = (x, y)
            encoder.addPoint(x, y, ext)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            encoder.addTechVia(via)
            points[decoder.getJunctionId()] = last
        elif opcode == odb.dbWireDecoder.VIA:
            encoder.addVia(block_via(decoder.getVia()))
            points[decoder.getJunctionId()] = last
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*rects.pop(0))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            pass
        opcode = decoder.next()
    encoder.end()
    if rects or patches(new) != patches(wire):
        sys.exit(f"metal ECO: the patches of {net.getName()} were not copied")
    return new


# every shape of a wire on each layer
def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            via = shape.getTechVia() or shape.getVia()
            if via is not None:
                x, y = shape.getViaXY()
                for box in via.getBoxes():
                    found.append((box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                                  box.xMax() + x, box.yMax() + y))
            else:
                box = shape.getBox()
                found.append((shape.getTechLayer().getName(), box.xMin(), box.yMin(),
                              box.xMax(), box.yMax()))
    for patch_path in paths_of(wire):
        found += patch_path["patches"]
    return found


new_shapes = []
for name in changed:
    net = block.findNet(name)
    routed_net = source.findNet(name)
    if net is None or routed_net is None:
        sys.exit(f"metal ECO: net {name} is missing")
    if net.getWire() is not None:
        sys.exit(f"metal ECO: {name} still has its old wire")
    if routed_net.getWire() is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            sys.exit(f"metal ECO: {name} was not routed")
        continue
    copied = shapes(copy_wire(net, routed_net.getWire()))
    if sorted(set(copied)) != sorted(set(shapes(routed_net.getWire()))):
        sys.exit(f"metal ECO: the copy of {name}'s wire differs from its route")
    new_shapes += copied

layers = sorted({shape[0] for shape in new_shapes})
print(f"metal ECO: {len(changed)} nets, {len(new_shapes)} new shapes on {' '.join(layers)}")

# fill clear of the new shapes by the fill rules' space to other metal
dbu = block.getDbUnitsPerMicron()
removed = []
for fill in list(block.getFills()):
    layer = fill.getTechLayer().getName()
    rect = fill.getRect()
    if layer not in rules:
        continue
    space = round(rules[layer]["non-opc"]["space_to_non_fill"] * dbu)
    for shape_layer, x1, y1, x2, y2 in new_shapes:
        if shape_layer == layer and rect.xMin() < x2 + space and rect.xMax() > x1 - space \
                and rect.yMin() < y2 + space and rect.yMax() > y1 - space:
            removed.append((layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            odb.dbFill_destroy(fill)
            break
print(f"metal ECO: {len(removed)} fill shapes removed beside the new wires")


# refill: each removed shape goes back at the nearest place, within a few
# microns of its own, that keeps the fill rules' spaces to fill and to other
# metal, or stays out
def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2])
    dy = max(a[1] - b[3], b[1] - a[3])
    if dx < 0 and dy < 0:
        return -1.0
    if dx < 0 or dy < 0:
        return max(dx, dy)
    return (dx * dx + dy * dy) ** 0.5


reach = round(4.0 * dbu)
margin = reach + round(10.0 * dbu)
windows = [(layer, x1 - margin, y1 - margin, x2 + margin, y2 + margin)
           for layer, x1, y1, x2, y2 in removed]


def near(layer, box):
    return any(w[0] == layer and box[0] < w[3] and box[2] > w[1] and box[1] < w[4] and box[3] > w[2]
               for w in windows)


metal = {}
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        for layer, x1, y1, x2, y2 in shapes(wire):
            if near(layer, (x1, y1, x2, y2)):
                metal.setdefault(layer, []).append((x1, y1, x2, y2))
    for swire in net.getSWires():
        for sbox in swire.getWires():
            boxes = []
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for box in via.getBoxes():
                    boxes.append((box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y,
                                  box.xMax() + x, box.yMax() + y))
            else:
                boxes.append((sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(),
                              sbox.xMax(), sbox.yMax()))
            for layer, x1, y1, x2, y2 in boxes:
                if near(layer, (x1, y1, x2, y2)):
                    metal.setdefault(layer, []).append((x1, y1, x2, y2))
for inst in block.getInsts():
    box = inst.getBBox()
    if not any(box.xMin() < w[3] and box.xMax() > w[1] and box.yMin() < w[4] and box.yMax() > w[2]
               for w in windows):
        continue
    transform = inst.getTransform()
    master = inst.getMaster()
    geometry = [obstruction for obstruction in master.getObstructions()]
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            geometry += list(mpin.getGeometry())
    for shape in geometry:
        if shape.getTechLayer() is None:
            continue
        corners = [odb.Point(shape.xMin(), shape.yMin()), odb.Point(shape.xMax(), shape.yMax())]
        for corner in corners:
            transform.apply(corner)
        xs = sorted(corner.x() for corner in corners)
        ys = sorted(corner.y() for corner in corners)
        layer = shape.getTechLayer().getName()
        if near(layer, (xs[0], ys[0], xs[1], ys[1])):
            metal.setdefault(layer, []).append((xs[0], ys[0], xs[1], ys[1]))
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            if near(layer, (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                metal.setdefault(layer, []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
fills = {}
for fill in block.getFills():
    rect = fill.getRect()
    layer = fill.getTechLayer().getName()
    if near(layer, (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())):
        fills.setdefault(layer, []).append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))

core = block.getCoreArea()
die = block.getDieArea()
grid = 5
step = round(0.1 * dbu)
refilled = []
for layer, x1, y1, x2, y2 in removed:
    space_fill = rules[layer]["non-opc"]["space_to_fill"] * dbu
    space_metal = rules[layer]["non-opc"]["space_to_non_fill"] * dbu
    outline = rules[layer]["space_to_outline"] * dbu
    offsets = sorted(((dx, dy) for dx in range(-reach, reach + 1, step)
                      for dy in range(-reach, reach + 1, step)),
                     key=lambda offset: abs(offset[0]) + abs(offset[1]))
    for dx, dy in offsets:
        box = (x1 + dx, y1 + dy, x2 + dx, y2 + dy)
        if box[0] % grid or box[1] % grid:
            continue
        if box[0] < die.xMin() + outline or box[1] < die.yMin() + outline \
                or box[2] > die.xMax() - outline or box[3] > die.yMax() - outline:
            continue
        if any(gap(box, other) < space_metal for other in metal.get(layer, [])):
            continue
        if any(gap(box, other) < space_fill for other in fills.get(layer, [])):
            continue
        fills.setdefault(layer, []).append(box)
        refilled.append((layer,) + box)
        odb.dbFill_create(block, False, 0, tech.findLayer(layer), *box)
        break
print(f"metal ECO: {len(refilled)} of {len(removed)} fill shapes placed again clear of the new wires")

with open(f"{out}/fill_changes.txt", "w") as listing:
    for kind, boxes in (("removed", removed), ("added", refilled)):
        for layer, x1, y1, x2, y2 in boxes:
            listing.write(f"{kind} {layer} {x1 / dbu:.3f} {y1 / dbu:.3f} {x2 / dbu:.3f} {y2 / dbu:.3f}\n")
with open(f"{out}/new_shapes.txt", "w") as listing:
    for layer, x1, y1, x2, y2 in new_shapes:
        listing.write(f"{layer} {x1 / dbu:.3f} {y1 / dbu:.3f} {x2 / dbu:.3f} {y2 / dbu:.3f}\n")

odb.write_db(edited, f"{out}/merged.odb")
