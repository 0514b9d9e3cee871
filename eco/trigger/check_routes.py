import os
import re

from openroad import Design, Tech

# The router checks its routes against the held nets' special wiring but leaves some rules out
# there (corner spacing on M2 and M3 in the first trial), and it reported some violations against
# special wiring that the same check finds nowhere with the nets ordinary. So the spliced database is
# checked again with every net ordinary, over the routed nets' area, and that check decides.
# The check covers every net routed in any round. On M1 and M2, where the routes meet the pins, the
# nets of a violation are routed again together in the next round, a held neighbour among them. A
# violation on a higher layer, or of one net with itself (a notch between two via enclosures of
# net3188 on M2, which came back when that net was routed again), becomes a keep-out for the next
# round, and its routed nets are routed again: a box on its layer over the marker, 30 nm wider on each side than the corner
# spacing (20 nm on M2 and M3) and the end-of-line keep-out (25 nm) need, so that no routed shape
# can stand there again. On M2 a keep-out beside a pin took the route off its pin in a trial.
tech = Tech()
design = Design(tech)
design.readDb(os.environ["TRIGGER_ROUTED"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
routed = set(open(os.environ["TRIGGER_ROUTE_NETS"]).read().split())

marker = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)")
box_text = re.compile(r"\( *(-?[\d.]+), *(-?[\d.]+) *\) - \( *(-?[\d.]+), *(-?[\d.]+) *\) on Layer (\S+)")


def read(report):
    if not os.path.exists(report):
        raise SystemExit(f"check_routes: no report {report}")
    text = open(report).read()
    violations = marker.findall(text)
    if text.count("violation type:") != len(violations):
        raise SystemExit(f"check_routes: {report} has violations that this check does not read")
    out = []
    for kind, sources, where in violations:
        found = box_text.search(where)
        if found is None:
            raise SystemExit(f"check_routes: unread marker {where}")
        out.append((kind, re.findall(r"net:(\S+)", sources), [float(v) for v in found.groups()[:4]], found.group(5)))
    return out


# the router's own leftovers, for the record
router = read(os.environ["TRIGGER_DRC"])
for kind, nets, box, layer in router:
    print(f"check_routes: the router left {kind} {' '.join(nets)} {box} {layer}")

# the check of the spliced database
boxes = [iterm.getBBox() for name in routed for iterm in block.findNet(name).getITerms()]
margin = 2 * dbu
x1 = min(box.xMin() for box in boxes) - margin
y1 = min(box.yMin() for box in boxes) - margin
x2 = max(box.xMax() for box in boxes) + margin
y2 = max(box.yMax() for box in boxes) + margin
report = os.environ["TRIGGER_CHECK"]
design.evalTclString(f"set_thread_count {os.environ['TRIGGER_THREADS']}")
design.evalTclString(f"drt::check_drc -box {{{x1} {y1} {x2} {y2}}} -output_file {report} -marker_name trigger_check")
checked = read(report)
grow = 0.03
keepouts = []
neighbours = set()
again = set()
involved = 0
for kind, nets, box, layer in checked:
    if not any(net in routed for net in nets):
        continue
    involved += 1
    held = [net for net in nets if net not in routed]
    print(f"check_routes: {kind} {' '.join(nets)} {box} {layer}")
    if layer in ("M1", "M2") and len(set(nets)) > 1:
        clocks = [net for net in held if block.findNet(net).getSigType() == "CLOCK"]
        if clocks:
            raise SystemExit(f"check_routes: a routed net meets the held clock net {' '.join(clocks)} on {layer}")
        neighbours.update(held)
        again.update(nets)
        continue
    again.update(net for net in nets if net in routed)
    keepouts.append(f"{layer} {round((box[0] - grow) * dbu)} {round((box[1] - grow) * dbu)} "
                    f"{round((box[2] + grow) * dbu)} {round((box[3] + grow) * dbu)}\n")

print(f"check_routes: the router left {len(router)} violations; {len(checked)} violations in the routed area, "
      f"{involved} with a routed net: {len(keepouts)} keep-outs added, {len(neighbours)} held nets to route next: "
      f"{' '.join(sorted(neighbours))}")
# the next round routes the nets in violations again, the held neighbours among them, and holds
# the rest as this round left them
with open(os.environ["TRIGGER_ROUND_NETS"], "w") as out:
    out.write("".join(f"{name}\n" for name in sorted(again)))
if again:
    design.evalTclString(f"write_def {os.environ['TRIGGER_ROUND_DEF']}")
with open(os.environ["TRIGGER_NEIGHBOURS"], "w") as out:
    out.write("".join(f"{name}\n" for name in sorted(neighbours)))
with open(os.environ["TRIGGER_KEEPOUT"], "a") as out:
    out.write("".join(keepouts))
with open(os.environ["TRIGGER_OPEN"], "w") as out:
    out.write(f"{len(again)}\n")
