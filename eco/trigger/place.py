import os
import sys

import odb
from openroad import Design, Tech

# Each new cell goes into the free site nearest the mean of the cells that it shares a net with,
# where free means no 1.0 cell but fillers and decaps, no 1.0 wire on the first metal over the cell,
# and no 1.0 wire or via on the first two metals over its pins. The router then reaches the new pins
# with every 1.0 wire left where it is. Fillers and decaps under a new cell give way.
tech = Tech()
design = Design(tech)
design.readDb(os.environ["TRIGGER_EDITED"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
touched = set(open(os.environ["TRIGGER_NETS"]).read().split())
cells = [block.findInst(name) for name in open(os.environ["TRIGGER_CELLS"]).read().split()]
if None in cells:
    sys.exit("place: a new cell is missing from the edited database")
new = set(cell.getName() for cell in cells)
window = 12 * dbu


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# targets, from the 1.0 cells first and from new cells already placed for those that meet only new
# cells
def target(cell, positions):
    points = []
    for iterm in cell.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial() or len(net.getITerms()) > 12:
            continue
        for other in net.getITerms():
            peer = other.getInst()
            if peer.getName() in positions:
                points.append(positions[peer.getName()])
            elif peer.getName() not in new:
                box = peer.getBBox()
                points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    if not points:
        return None
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


targets = {}
order = []
while len(order) < len(cells):
    found = [cell for cell in cells if cell.getName() not in targets and target(cell, targets) is not None]
    if not found:
        sys.exit("place: some new cells share no small net with any placed cell")
    for cell in found:
        targets[cell.getName()] = target(cell, targets)
        order.append(cell.getName())

regions = [(x - window, y - window, x + window, y + window) for x, y in targets.values()]


def near(box):
    return any(overlaps(box, region) for region in regions)


# cells and fillers near the targets
blocking = []
spacers = []
for inst in block.getInsts():
    if inst.getName() in new or not inst.isPlaced():
        continue
    box = box_of(inst.getBBox())
    if not near(box):
        continue
    if inst.getMaster().getType() == "CORE_SPACER":
        spacers.append((box, inst))
    else:
        blocking.append(box)

# 1.0 wires and vias on M1 and M2 near the targets
first_metal = []
second_metal = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            box = box_of(shape)
            if not near(box):
                continue
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via.getBottomLayer().getName() == "M1":
                    first_metal.append(box)
                elif via.getBottomLayer().getName() == "M2":
                    second_metal.append(box)
            elif shape.getTechLayer().getName() == "M1":
                first_metal.append(box)
            elif shape.getTechLayer().getName() == "M2":
                second_metal.append(box)

rows = [row for row in block.getRows() if near(box_of(row.getBBox()))]


def pin_boxes(cell):
    boxes = []
    for iterm in cell.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            boxes.append(box_of(iterm.getBBox()))
    return boxes


placed = []
gave_way = []
for name in order:
    cell = block.findInst(name)
    positions = {}
    for inst in placed:
        box = inst.getBBox()
        positions[inst.getName()] = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    tx, ty = target(cell, positions) or targets[name]
    width = cell.getMaster().getWidth()
    candidates = []
    for row in rows:
        row_box = row.getBBox()
        site = row.getSite().getWidth()
        origin = row.getOrigin()[0]
        first = max(0, int((tx - window - origin) // site))
        last = min(row.getSiteCount() - width // site, int((tx + window - origin) // site))
        for index in range(first, last + 1):
            x = origin + index * site
            cost = abs(x + width / 2 - tx) + abs((row_box.yMin() + row_box.yMax()) / 2 - ty)
            candidates.append((cost, x, row))
    candidates.sort(key=lambda candidate: candidate[0])
    for cost, x, row in candidates:
        row_box = row.getBBox()
        box = (x, row_box.yMin(), x + width, row_box.yMax())
        if any(overlaps(box, other) for other in blocking) or any(overlaps(box, shape) for shape in first_metal):
            continue
        cell.setOrient(row.getOrient())
        cell.setLocation(x, row_box.yMin())
        pins = pin_boxes(cell)
        if any(overlaps(pin, shape) for pin in pins for shape in second_metal):
            continue
        cell.setPlacementStatus("PLACED")
        blocking.append(box)
        for spacer_box, spacer in list(spacers):
            if overlaps(box, spacer_box):
                gave_way.append(spacer.getName())
                spacers.remove((spacer_box, spacer))
                odb.dbInst_destroy(spacer)
        placed.append(cell)
        print(f"place: {cell.getName()} {cell.getMaster().getName()} at {x / dbu:.3f} {row_box.yMin() / dbu:.3f}, "
              f"{cost / dbu:.2f} um from its target")
        break
    else:
        sys.exit(f"place: no free site within {window / dbu:.0f} um of the target of {cell.getName()}")

with open(os.environ["TRIGGER_FILLERS"], "w") as out:
    out.write("\n".join(gave_way) + "\n")
print(f"place: {len(placed)} cells placed, {len(gave_way)} fillers and decaps gave way: {' '.join(gave_way)}")
design.evalTclString("check_placement")
design.writeDb(os.environ["TRIGGER_PLACED"])
design.evalTclString(f"write_def {os.environ['TRIGGER_DEF']}")
