import os
import re

from openroad import Design, Tech

# The router checks its routes against the held nets' special wiring but leaves some rules out
# there (corner spacing on M2 and M3 in the first trial), so the spliced database is checked again
# with every net ordinary, over the routed nets' area. A held net in a violation with a routed net
# joins the routed nets for the next round.
tech = Tech()
design = Design(tech)
design.readDb(os.environ["TRIGGER_ROUTED"])
block = design.getBlock()
routed = set(open(os.environ["TRIGGER_ROUTE_NETS"]).read().split())

# the routes lie within their pins' hull and a little beyond
boxes = [iterm.getBBox() for name in routed for iterm in block.findNet(name).getITerms()]
margin = 2 * block.getDbUnitsPerMicron()
x1 = min(box.xMin() for box in boxes) - margin
y1 = min(box.yMin() for box in boxes) - margin
x2 = max(box.xMax() for box in boxes) + margin
y2 = max(box.yMax() for box in boxes) + margin
report = os.environ["TRIGGER_CHECK"]
design.evalTclString(f"drt::check_drc -box {{{x1} {y1} {x2} {y2}}} -output_file {report} -marker_name trigger_check")

text = open(report).read() if os.path.exists(report) else ""
violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)", text)
neighbours = set()
stuck = []
involved = 0
for kind, sources, where in violations:
    nets = re.findall(r"net:(\S+)", sources)
    if not any(net in routed for net in nets):
        continue
    involved += 1
    others = [net for net in nets if net not in routed]
    held = [net for net in others if block.findNet(net) is not None and not block.findNet(net).isSpecial()]
    if held:
        neighbours.update(held)
    else:
        stuck.append(f"{kind} {sources} {where}")

print(f"check_routes: {len(violations)} violations in the routed area, {involved} with a routed net, "
      f"{len(neighbours)} held nets to route next: {' '.join(sorted(neighbours))}")
# a violation of routed nets alone is the router's to clear and sign-off's to judge
for line in stuck:
    print(f"check_routes: between routed nets only: {line}")
with open(os.environ["TRIGGER_NEIGHBOURS"], "w") as out:
    out.write("".join(f"{name}\n" for name in sorted(neighbours)))
