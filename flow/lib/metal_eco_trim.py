# tie nets that lost spare inputs keep their wires less the branches to
# those inputs: a path goes while it touches no pin that stays on the net and
# at most one other path
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_eco_wires import paths_of  # noqa: E402

out = os.environ["ECO_OUT"]
db = odb.dbDatabase.create()
odb.read_db(db, f"{out}/edited.odb")
block = db.getChip().getBlock()
tech = db.getTech()

freed = {}
with open(f"{out}/freed_pins.txt") as listing:
    for line in listing.read().splitlines():
        net, inst, pin = line.split("\t")
        freed.setdefault(net, []).append((inst, pin))


def pin_shapes(iterm):
    found = []
    transform = iterm.getInst().getTransform()
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            if box.getTechLayer() is None:
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            found.append((box.getTechLayer().getName(), xs[0], ys[0], xs[1], ys[1]))
    return found


def touch(a, b):
    return any(sa[0] == sb[0] and sa[1] <= sb[3] and sa[3] >= sb[1] and sa[2] <= sb[4] and sa[4] >= sb[2]
               for sa in a for sb in b)


for name, pins in freed.items():
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        sys.exit(f"metal ECO: tie net {name} has no wire")
    paths = paths_of(wire)
    kept_pins = [pin_shapes(iterm) for iterm in net.getITerms()]
    freed_pins = [pin_shapes(block.findInst(inst).findITerm(pin)) for inst, pin in pins]
    # the cut grows from each freed pin along its branch and stops at the
    # first path that the pins staying on the net need
    touching = [[other for other in range(len(paths)) if other != index
                 and touch(paths[index]["shapes"], paths[other]["shapes"])] for index in range(len(paths))]
    anchors = [[index for index in range(len(paths)) if touch(paths[index]["shapes"], pin)] for pin in kept_pins]

    def joined(alive):
        if any(not any(index in alive for index in anchor) for anchor in anchors):
            return False
        start = next(index for index in anchors[0] if index in alive)
        seen = {start}
        todo = [start]
        while todo:
            for other in touching[todo.pop()]:
                if other in alive and other not in seen:
                    seen.add(other)
                    todo.append(other)
        return all(any(index in seen for index in anchor) for anchor in anchors)

    # A patch carries no connection but may hold a kept wire's minimum area,
    # so it goes only once no kept wire touches it.
    patch = [len(path["patches"]) > 0 and sum(kind == "point" for kind, _, _ in path["ops"]) == 1
             for path in paths]
    protected = {index for anchor in anchors for index in anchor}
    alive = set(range(len(paths)))
    front = [index for index in range(len(paths)) if any(touch(paths[index]["shapes"], pin) for pin in freed_pins)]
    while front:
        index = front.pop(0)
        if index not in alive or index in protected or patch[index] or not joined(alive - {index}):
            continue
        alive.discard(index)
        front += [other for other in touching[index] if other in alive]
    for index in range(len(paths)):
        if patch[index] and not any(other in alive and not patch[other] for other in touching[index]):
            alive.discard(index)

    # what stays must leave the freed pins and join every pin that stays
    kept = [paths[index]["shapes"] for index in sorted(alive)]
    for (inst, pin), shapes in zip(pins, freed_pins):
        if any(touch(shapes, path) for path in kept):
            sys.exit(f"metal ECO: {name} still reaches {inst}/{pin} after trimming")
    groups = []
    for shapes in kept:
        joined = [group for group in groups if any(touch(shapes, other) for other in group)]
        merged = [shapes] + [member for group in joined for member in group]
        groups = [group for group in groups if group not in joined] + [merged]
    if len(groups) != 1:
        sys.exit(f"metal ECO: {name} falls into {len(groups)} pieces after trimming")
    for shapes in kept_pins:
        if not any(touch(shapes, path) for path in kept):
            sys.exit(f"metal ECO: {name} no longer reaches one of its pins after trimming")

    odb.dbWire_destroy(wire)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for index in sorted(alive):
        path = paths[index]
        encoder.newPath(path["layer"], path["type"])
        for kind, value, extra in path["ops"]:
            if kind == "point":
                if extra is None:
                    encoder.addPoint(*value)
                else:
                    encoder.addPoint(*value, extra)
            elif kind == "rect":
                encoder.addRect(*value)
            elif extra:
                encoder.addTechVia(value)
            else:
                encoder.addVia(value)
    encoder.end()
    print(f"metal ECO: tie net {name} keeps {len(alive)} of {len(paths)} paths, "
          f"{len(pins)} spare inputs cut off")

odb.write_db(db, f"{out}/edited.odb")
odb.write_def(block, f"{out}/edited.def")
