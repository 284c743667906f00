# wire helpers shared by the metal-only change's scripts
import sys

import odb

# patches as a wire stores them: a rectangle opcode and three operands (the
# decoder gives no patch to Python)
RECT_OPCODE = 14
OPERAND_OPCODE = 11


def patches(wire):
    found = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1f == RECT_OPCODE:
            if any(wire.getOpcode(index + k) & 0x1f != OPERAND_OPCODE for k in (1, 2, 3)):
                sys.exit(f"metal ECO: unexpected patch encoding in {wire.getNet().getName()}")
            found.append(tuple(wire.getData(index + k) for k in range(4)))
    return found


# the paths of a wire, each with its decoder operations and its shapes
def paths_of(wire):
    rects = patches(wire)
    paths = []
    points = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            layer = decoder.getLayer()
            paths.append({"layer": layer, "type": decoder.getWireType(), "ops": [], "shapes": [],
                          "patches": []})
            last = None
            if opcode == odb.dbWireDecoder.JUNCTION:
                last = points[decoder.getJunctionValue()]
                paths[-1]["ops"].append(("point", last, None))
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                ext = None
            else:
                x, y, ext = decoder.getPoint_ext()
            half = layer.getWidth() // 2
            reach = half if ext is None else ext
            if last is not None:
                x1, x2 = sorted((last[0], x))
                y1, y2 = sorted((last[1], y))
                paths[-1]["shapes"].append((layer.getName(), x1 - reach, y1 - reach, x2 + reach, y2 + reach))
            else:
                paths[-1]["shapes"].append((layer.getName(), x - reach, y - reach, x + reach, y + reach))
            last = (x, y)
            points[decoder.getJunctionId()] = last
            paths[-1]["ops"].append(("point", last, ext))
        elif opcode in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            for box in via.getBoxes():
                paths[-1]["shapes"].append((box.getTechLayer().getName(), box.xMin() + last[0],
                                            box.yMin() + last[1], box.xMax() + last[0], box.yMax() + last[1]))
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
            points[decoder.getJunctionId()] = last
            paths[-1]["ops"].append(("via", via, opcode == odb.dbWireDecoder.TECH_VIA))
        elif opcode == odb.dbWireDecoder.RECT:
            deltas = rects.pop(0)
            patch = (layer.getName(), last[0] + deltas[0], last[1] + deltas[1],
                     last[0] + deltas[2], last[1] + deltas[3])
            paths[-1]["shapes"].append(patch)
            paths[-1]["patches"].append(patch)
            paths[-1]["ops"].append(("rect", deltas, None))
        elif opcode in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            sys.exit(f"metal ECO: {wire.getNet().getName()} has a short or virtual path")
        opcode = decoder.next()
    return paths
