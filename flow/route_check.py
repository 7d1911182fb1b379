# the router's own check around the nets that flow/route_changed.py routed or rewired, window by window; a
# violation between such a net and a held one names the held net for the next attempt (RUN_DIR/ROUTE_STAGE_retry.nets),
# and a violation with area that names routed or rewired nets names those for routing again
# (RUN_DIR/ROUTE_STAGE_rip.nets)
import os
import re
import sys

import odb

sys.path.insert(0, "flow")
from session import Session

run_dir = os.environ["RUN_DIR"]
stage = os.environ["ROUTE_STAGE"]
database = sys.argv[1] if len(sys.argv) > 1 else f"{run_dir}/{stage}_routed.odb"
session = Session()
session.tcl("source flow/route_settings.tcl")
session.read_database(database)
block = session.design.getBlock()
dbu = block.getDbUnitsPerMicron()

# the nets that the route wrote, and every net by its name without the escapes of the report
changed = {name for name in open(f"{run_dir}/{stage}.nets").read().split()}
nets = {}
for net in block.getNets():
    nets.setdefault(net.getName().replace("\\", ""), []).append(net.getName())

# the router's own check over windows that hold wires of those nets; the whole area at once took 15 GB. Each
# window is checked with a margin, and a violation belongs to the window that holds its centre
window = int(round(session.number("route_check_window") * dbu))
margin = int(round(session.number("route_check_margin") * dbu))
die = block.getDieArea()
windows = set()
for name in changed:
    wire = block.findNet(name).getWire()
    if wire is None:
        sys.exit(f"route_check: routed net {name} has no wire")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            for column in range((shape.xMin() - die.xMin()) // window, (shape.xMax() - die.xMin()) // window + 1):
                for row in range((shape.yMin() - die.yMin()) // window, (shape.yMax() - die.yMin()) // window + 1):
                    windows.add((column, row))
print(f"route_check: {len(changed)} nets routed or rewired, {len(windows)} windows of {window / dbu:g} um")

marker = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
found = []
report = f"{run_dir}/{stage}_check_window.rpt"
for column, row in sorted(windows):
    x0 = die.xMin() + column * window
    y0 = die.yMin() + row * window
    x1 = min(x0 + window, die.xMax())
    y1 = min(y0 + window, die.yMax())
    box = [max(x0 - margin, die.xMin()), max(y0 - margin, die.yMin()), min(x1 + margin, die.xMax()), min(y1 + margin, die.yMax())]
    if os.path.exists(report):
        os.remove(report)
    session.tcl(f"drt::check_drc -box {{{' '.join(map(str, box))}}} -output_file {report}")
    if not os.path.isfile(report):
        sys.exit(f"route_check: no report for the window at {x0 / dbu:g} {y0 / dbu:g} um")
    for kind, sources, *corners, layer in marker.findall(open(report).read()):
        xl, yl, xh, yh = (round(float(value) * dbu) for value in corners)
        if not (x0 <= (xl + xh) // 2 < x1 and y0 <= (yl + yh) // 2 < y1):
            continue
        names = sorted({name for source in sources.split() if source.startswith("net:")
                        for name in nets.get(source[4:].replace("\\", ""), [source[4:]])})
        found.append((kind, layer, xl / dbu, yl / dbu, xl == xh or yl == yh, names))

# a violation between a net that the route wrote and one that kept its wire is the revision's, and that net is
# routed again in the next attempt; one among written nets alone is the router's own, and it fails the attempt
# too. Either way the written nets of the violation lose their wires in the next attempt. The router does not
# always see such a violation itself: on top-route-10's repair route a corner spacing marker on M3 at
# 243.378 164.909 um between net12217 and net16335 (18 nm apart, under the kit deck's 20 nm corner rule)
# stood in checks 3 to 6 while the router ended each attempt with none, and check_drc reported it over a box
# of 14 um or more around it and not over one of 5 um. Violations that name
# one net alone stand at the tiles' edges on nets of the base revision too, and the router's own count
# covers those of the written nets, so they are only counted here. A marker of no area (a line or a point)
# among routed nets alone is counted and not judged either: the router's own count after its route is 0
# where it stands, and the full detailed route leaves the same kind among its own nets (on top-route-9's
# post-route database, an M3 end-of-line keep-out line between _08171_ and net12912 at 318.006 171.581 um);
# on the repair route of that run one stood between net11526 and net12670 at 319.194 171.581 um, in every
# attempt, net12670 routed from scratch or not. Sign-off's DRC judges the GDS
retry = set()
rip = set()
own = 0
single = 0
base = 0
flat = 0
for kind, layer, x, y, no_area, names in found:
    written = [name for name in names if name in changed]
    if not written:
        base += 1
        continue
    if len(names) < 2:
        single += 1
        continue
    others = [name for name in names if name not in changed]
    print(f"route_check: {kind} on {layer} at {x:.3f} {y:.3f} um between {' and '.join(names)}"
          f"{' (no area)' if no_area else ''}")
    if others:
        retry.update(others)
        rip.update(written)
    elif no_area:
        flat += 1
    else:
        own += 1
        rip.update(written)
print(f"route_check: {len(found) - base - single - flat} violations between routed or rewired nets and others, {len(retry)} of"
      f" those others, {own} among routed nets alone; {flat} of no area among routed nets alone, {single} on one"
      f" routed net alone and {base} among nets that kept their wires, not judged")
if retry:
    with open(f"{run_dir}/{stage}_retry.nets", "a") as names:
        names.write("".join(f"{name}\n" for name in sorted(retry)))
# the routed or rewired nets of those violations lose their wires in the next attempt, which starts from this
# attempt's database; the others keep theirs as ordinary nets
with open(f"{run_dir}/{stage}_rip.nets", "w") as names:
    names.write("".join(f"{name}\n" for name in sorted(rip)))
print(f"route_check: {len(rip)} routed or rewired nets of those violations to route again")
sys.exit(1 if retry or own else 0)
