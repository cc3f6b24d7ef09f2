# ==============================================================================
# read_antenna.py    Port antenna figures taken afresh from the database
# ==============================================================================

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


# Covered area of a set of boxes, found on the grid of their own edges
def covered_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    column = {x: index for index, x in enumerate(xs)}
    row = {y: index for index, y in enumerate(ys)}
    cells = set()
    for x0, y0, x1, y1 in boxes:
        for i in range(column[x0], column[x1]):
            for j in range(row[y0], row[y1]):
                cells.add((i, j))
    area = sum((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j]) for i, j in cells)
    return area / dbu / dbu


def largest(entries):
    return max((area for area, layer in entries), default=0.0)


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


for bterm in block.getBTerms():
    net = bterm.getNet()
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()

    # Cell pins on the net
    gate = 0.0
    diff = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        model = mterm.getDefaultAntennaModel()
        if model is not None:
            gate += largest(model.getGateArea())
        diff += largest(mterm.getDiffArea())
    print(f"antenna {name} direction - {bterm.getIoType().lower()}")
    print(f"antenna {name} gate - {gate:.6f}")
    print(f"antenna {name} diff - {diff:.6f}")

    # Pin shapes, wire segments and vias
    shapes = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.setdefault(box.getTechLayer(), []).append(box_of(box))
    wire = net.getWire()
    if wire is not None:
        walker = odb.dbWirePathItr()
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(step):
                shape = step.shape
                if not shape.isVia():
                    shapes.setdefault(shape.getTechLayer(), []).append(box_of(shape))
                    continue
                via = shape.getTechVia() or shape.getVia()
                frame = via.getBBox()
                dx = shape.xMin() - frame.xMin()
                dy = shape.yMin() - frame.yMin()
                for box in via.getBoxes():
                    shapes.setdefault(box.getTechLayer(), []).append(
                        (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))

        # The path walk leaves out the router's patches, and getRect takes
        # no Python arguments, so the offsets are read from the wire's entries.
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        point = None
        while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if opcode == odb.dbWireDecoder.POINT:
                point = decoder.getPoint()[:2]
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
                point = None
            elif opcode == odb.dbWireDecoder.RECT:
                x, y = point
                index = decoder.getJunctionId()
                x0, y0, x1, y1 = (wire.getData(index + offset) for offset in range(4))
                shapes.setdefault(decoder.getLayer(), []).append((x + x0, y + y0, x + x1, y + y1))

    for layer in sorted(shapes, key=lambda layer: layer.getNumber()):
        kind = "cut" if layer.getType() == "CUT" else "metal"
        print(f"antenna {name} {kind} {layer.getName()} {covered_area(shapes[layer]):.6f}")
