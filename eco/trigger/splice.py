import os
import sys

import odb
from openroad import Design, Tech

# The routes of the round's nets, read from the routing session's DEF, are encoded as wires of the
# round's input database (the placed one in the first round, the last round's result after), whose
# other nets keep their wires as they were.
tech = Tech()
design = Design(tech)
design.readDb(os.environ["TRIGGER_ROUND_IN"])
block = design.getBlock()
layers = block.getTech()
touched = set(open(os.environ["TRIGGER_ROUND_NETS"]).read().split())

statements = {}
with open(os.environ["TRIGGER_ROUTED_DEF"]) as text:
    section = False
    name = None
    for line in text:
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        words = line.split()
        if words and words[0] == "-":
            name = words[1]
            statements[name] = []
        if name in touched:
            statements[name].extend(words)

missing = sorted(touched - set(statements))
if missing:
    sys.exit(f"splice: {len(missing)} touched nets are not in the routed DEF, {missing[:5]}")


def encode(net, words):
    if "ROUTED" not in words:
        sys.exit(f"splice: {net.getName()} has no routing in the routed DEF")
    if "NONDEFAULTRULE" in words or "VIRTUAL" in words or "SHAPE" in words:
        sys.exit(f"splice: {net.getName()} has routing that this splice does not encode")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    position = words.index("ROUTED")
    x = y = None
    shapes = 0
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW"):
            layer = layers.findLayer(words[position + 1])
            if layer is None:
                sys.exit(f"splice: {net.getName()} names layer {words[position + 1]}")
            encoder.newPath(layer, "ROUTED")
            position += 2
        elif word == "(":
            end = words.index(")", position)
            values = words[position + 1:end]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            if len(values) == 3:
                encoder.addPoint(x, y, int(values[2]))
            else:
                encoder.addPoint(x, y)
            position = end + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in words[position + 2:position + 6])
            encoder.addRect(dx1, dy1, dx2, dy2)
            shapes += 1
            position += 7
        elif word in (";", "+"):
            break
        elif word == "MASK":
            sys.exit(f"splice: {net.getName()} has mask colors")
        else:
            via = layers.findVia(word)
            if via is not None:
                encoder.addTechVia(via)
            elif block.findVia(word) is not None:
                encoder.addVia(block.findVia(word))
            else:
                sys.exit(f"splice: {net.getName()} uses via {word}, which the placed database lacks")
            shapes += 1
            position += 1
    encoder.end()
    return shapes


total = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"splice: no net {name} in the placed database")
    total += encode(net, statements[name])
print(f"splice: {len(touched)} nets routed again in this round, {total} vias and patches")
# the placed database still holds the 1.0 wires of the nets that an earlier check added

design.evalTclString(f"filler_placement -prefix TRIGGER_FILL_ $::env(FILL_CELLS)")
design.evalTclString("global_connect")
design.evalTclString("check_placement")
design.writeDb(os.environ["TRIGGER_ROUTED"])
