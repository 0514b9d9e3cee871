import os
import re
import sys

import odb
from openroad import Design, Tech

# Every net that the change leaves alone becomes a special net with its wires, vias and patches as
# special shapes, so that the router sees them as fixed metal and routes the touched nets alone.
# The router rips up and moves ordinary neighbours, clock trunks too, whatever their wire type.
# Each round reads the result of the one before, so that the nets of this round are routed again
# and the rest, the routes of earlier rounds too, are held. This scratch session exists only to
# route the round's nets, so it keeps the window that their
# pins span and a margin, and leaves out the cells and shapes outside it. Keep-outs from the route
# check of earlier rounds keep the routes off the spots where they met a held net under a rule that
# the router does not apply to special wiring.
tech = Tech()
for lef in [os.environ["TECH_LEF"], os.environ["SC_LEF"], *os.environ["ADDITIONAL_LEFS"].split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["TRIGGER_ROUND_DEF"])
block = design.getBlock()
touched = set(open(os.environ["TRIGGER_ROUND_NETS"]).read().split())
# the change's own nets, which earlier rounds may have routed to the new pins
changed = set(open(os.environ["TRIGGER_NETS"]).read().split())

# patches as the DEF writes them: NEW layer ( x y ) RECT ( dx1 dy1 dx2 dy2 ), relative to the point
patch = re.compile(r"(?:NEW|ROUTED) (\w+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
patches = {}
name = None
section = False
with open(os.environ["TRIGGER_ROUND_DEF"]) as text:
    for line in text:
        if line.startswith("NETS "):
            section = True
        elif line.startswith("END NETS"):
            break
        elif section:
            if line.lstrip().startswith("- "):
                name = line.split()[1]
            for layer, x, y, dx1, dy1, dx2, dy2 in patch.findall(line):
                x, y = int(x), int(y)
                patches.setdefault(name, []).append((layer, x + min(int(dx1), int(dx2)), y + min(int(dy1), int(dy2)),
                                                     x + max(int(dx1), int(dx2)), y + max(int(dy1), int(dy2))))

# The placement kept every 1.0 wire off the pins of the new cells, which is checked here, since the
# router could reach a covered pin only by moving a held wire.
pins = []
for name in open(os.environ["TRIGGER_CELLS"]).read().split():
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"hold_wires: no new cell {name}")
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and not iterm.getNet().isSpecial():
            box = iterm.getBBox()
            pins.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
low_layers = {"M1", "M2"}


def covers(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        if via.getBottomLayer().getName() not in low_layers:
            return False
    elif shape.getTechLayer().getName() not in low_layers:
        return False
    return any(shape.xMin() < x2 and x1 < shape.xMax() and shape.yMin() < y2 and y1 < shape.yMax() for x1, y1, x2, y2 in pins)


neighbours = set()
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched | changed or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    found = False
    while not found and paths.getNextPath(path):
        while paths.getNextShape(piece):
            if covers(piece.shape):
                found = True
                break
    if found:
        neighbours.add(net.getName())
if neighbours:
    sys.exit(f"hold_wires: {len(neighbours)} held nets cover pins of new cells: {' '.join(sorted(neighbours))}")

# nets that an earlier round's check added still carry their 1.0 wires
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"hold_wires: no net {name}")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

dbu = block.getDbUnitsPerMicron()
margin = 6 * dbu
pin_boxes = [iterm.getBBox() for name in touched for iterm in block.findNet(name).getITerms()]
window = (min(box.xMin() for box in pin_boxes) - margin, min(box.yMin() for box in pin_boxes) - margin,
          max(box.xMax() for box in pin_boxes) + margin, max(box.yMax() for box in pin_boxes) + margin)


def inside(x1, y1, x2, y2):
    return x1 < window[2] and window[0] < x2 and y1 < window[3] and window[1] < y2


held = 0
shapes = 0
unrouted = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            unrouted.append(net.getName())
        continue
    swire = odb.dbSWire_create(net, "ROUTED")

    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if not inside(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                continue
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                box = odb.dbSBox_create(swire, via, piece.point.getX(), piece.point.getY(), "NONE")
                if (box.xMin(), box.yMin(), box.xMax(), box.yMax()) != (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                    sys.exit(f"hold_wires: via {via.getName()} of {net.getName()} lands off its wire")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
            shapes += 1

    # the router's patches, which the path iterator leaves out, come from the DEF
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        if not inside(x1, y1, x2, y2):
            continue
        odb.dbSBox_create(swire, block.getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
        shapes += 1

    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1

if unrouted:
    sys.exit(f"hold_wires: {len(unrouted)} untouched nets have no wires, {unrouted[:5]}")
print(f"hold_wires: {held} nets held as special wiring ({shapes} shapes, {sum(map(len, patches.values()))} patches in the DEF), "
      f"{len(touched)} nets left to route")
if None in patches:
    sys.exit("hold_wires: the DEF has patches outside any net")

# the window alone: cells, supply shapes and ports outside it are left out
removed = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if not inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        odb.dbInst_destroy(inst)
        removed += 1
trimmed = 0
for net in block.getNets():
    if net.getName() in touched:
        continue
    for swire in net.getSWires():
        for box in list(swire.getWires()):
            if not inside(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
                odb.dbSBox_destroy(box)
                trimmed += 1
for bterm in list(block.getBTerms()):
    if bterm.getNet().getName() not in touched:
        odb.dbBTerm_destroy(bterm)
print(f"hold_wires: window ({window[0] / dbu:.2f}, {window[1] / dbu:.2f}) to ({window[2] / dbu:.2f}, {window[3] / dbu:.2f}), "
      f"{removed} cells and {trimmed} special shapes outside it left out")

keepouts = 0
if os.path.exists(os.environ["TRIGGER_KEEPOUT"]):
    for line in open(os.environ["TRIGGER_KEEPOUT"]):
        layer, x1, y1, x2, y2 = line.split()
        odb.dbObstruction_create(block, block.getTech().findLayer(layer), int(x1), int(y1), int(x2), int(y2))
        keepouts += 1
print(f"hold_wires: {keepouts} keep-outs from earlier rounds")

# The Python session takes no thread count from the command line; the router ran on one thread
# until it was set here. In the trials the router held one M2 spacing violation against special
# wiring from its fourth pass on, which the check with every net ordinary does not find, so eight
# passes are enough and the check judges the result.
design.evalTclString(f"set_thread_count {os.environ['TRIGGER_THREADS']}")
design.evalTclString(f"source $::env(FASTROUTE_TCL)")
design.evalTclString(f"source {os.environ['TRIGGER_GRT_PRE']}")
design.evalTclString("global_route -verbose")
if os.path.exists(os.environ["TRIGGER_DRC"]):
    os.remove(os.environ["TRIGGER_DRC"])
design.evalTclString(f"detailed_route -output_drc {os.environ['TRIGGER_DRC']} -droute_end_iter 8 -verbose 1")
design.evalTclString(f"write_def {os.environ['TRIGGER_ROUTED_DEF']}")
