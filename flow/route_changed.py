# detailed routing of the nets without wires on a routed database, every other net held
#
# Reads ROUTE_FROM, whose changed nets have lost their wires and have global route guides (or the last
# checked attempt's database, ROUTE_PREVIOUS, with the nets of its violations in ROUTE_RIP), and writes the
# routed database to RUN_DIR/ROUTE_STAGE_routed.odb, the names of the nets that it routed or rewired to
# RUN_DIR/ROUTE_STAGE.nets, and the router's reports under RUN_DIR/ROUTE_STAGE_*; flow/route_changed.sh runs
# it with flow/route_check.py until the route is clean. Used by the post-route repair and the ECO revision.
import os
import re
import sys

import odb

sys.path.insert(0, "flow")
from session import Session

run_dir = os.environ["RUN_DIR"]
stage = os.environ["ROUTE_STAGE"]
session = Session()
session.tcl("source flow/route_settings.tcl")
# after a checked attempt the next starts from that attempt's database (ROUTE_PREVIOUS), whose nets named
# by the check (ROUTE_RIP) lose their wires, so that an attempt routes only those again and every other net
# keeps the wires that the check passed. Each attempt that routed every changed net from ROUTE_FROM again
# met new held nets: on top-route-10's repair route the checks found 68, 24, 10, 8 and 10 violations in
# attempts 2 to 6
previous = os.environ.get("ROUTE_PREVIOUS", "")
session.read_database(previous or os.environ["ROUTE_FROM"])
block = session.design.getBlock()
tech = block.getDataBase().getTech()
layers = {layer.getId(): layer for layer in tech.getLayers()}
if previous:
    names = open(os.environ["ROUTE_RIP"]).read().split()
    for name in names:
        net = block.findNet(name)
        if net is None:
            sys.exit(f"route: no net {name}")
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    print(f"route: from {previous}, {len(names)} nets that its check named lose their wires")

# pins that the router found without an access point in an earlier attempt (DRT-1231) lose the wires of every
# net on their cell, and those nets are routed with the changed ones
retry_file = f"{run_dir}/{stage}_retry.pins"
if os.path.isfile(retry_file):
    pins = open(retry_file).read().split()
    cleared = 0
    for pin in pins:
        inst = block.findInst(pin.rsplit("/", 1)[0])
        if inst is None:
            sys.exit(f"route: no cell for pin {pin}")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and net.getSigType() in ("SIGNAL", "CLOCK") and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
                cleared += 1
    print(f"route: {len(pins)} pins without access point before, wires of {cleared} nets removed")

# nets that the check after an earlier attempt found too close to a routed net become ordinary nets with their
# wires, so that the router sees every rule against them and moves either net. Routed again from scratch as
# held nets' neighbours, they met other held nets instead: on top-route-7's repair the check found 37, 21 and
# 24 such violations in three attempts
retry_file = f"{run_dir}/{stage}_retry.nets"
retried = set()
if os.path.isfile(retry_file):
    retried = set(open(retry_file).read().split())
    for name in retried:
        if block.findNet(name) is None:
            sys.exit(f"route: no net {name}")
    print(f"route: {len(retried)} nets too close to a routed net before, kept as ordinary nets")

# a net that the checks have named more than once was kept as an ordinary net and still broke a rule: the
# router had kept its wire. It loses the wire and is routed with the changed nets. On top-route-9's repair
# route the checks after attempts 2 to 4 each found the same M3 end-of-line keep-out violation between a
# routed net and the ordinary net12670, which the router had left as it was
named = open(retry_file).read().split() if os.path.isfile(retry_file) else []
repeated = sorted({name for name in named if named.count(name) > 1})
for name in repeated:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
if repeated:
    print(f"route: {len(repeated)} nets named by more than one check lose their wires and are routed again")

routed = [net for net in block.getNets() if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK")
          and net.getWire() is None and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1]

# a database without such nets is written as it is
if not routed:
    print("route: no net without wires, nothing to route")
    open(f"{run_dir}/{stage}.nets", "w").close()
    session.design.writeDb(f"{run_dir}/{stage}_routed.odb")
    sys.exit(0)


# the shapes of a wire: segments and vias as the path iterator gives them
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append((via, shape.xMin() - via.getBBox().xMin(), shape.yMin() - via.getBBox().yMin(), shape))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


# and the router's patches (RECT in DEF), which that iterator leaves out
def patches(wire):
    shapes = []
    layer = None
    x = y = 0
    at = {}
    for index in range(wire.length()):
        opcode = wire.getOpcode(index) & 0x1f
        value = wire.getData(index)
        if opcode in (0, 1, 13):
            layer = layers[value]
        elif opcode == 2:
            layer, x, y = at[value]
        elif opcode == 4:
            x = value
        elif opcode == 5:
            y = value
        elif opcode == 14:
            shapes.append((layer, x + value, y + wire.getData(index + 1), x + wire.getData(index + 2), y + wire.getData(index + 3)))
        at[index] = (layer, x, y)
    return shapes


def extent(shape):
    if len(shape) == 4:
        box = shape[3]
        return box.xMin(), box.yMin(), box.xMax(), box.yMax()
    return shape[1:]


def signature(shapes):
    return sorted((shape[0].getName(), *extent(shape)) for shape in shapes)


# where the router must see the other nets' wires as ordinary wires, widened by the clearance: it checks no
# corner spacing against a special wire, so a rerouted net kept 30 such violations against held wires that
# sign-off found. ROUTE_KEEP=guides (the default) takes the changed nets' guides; ROUTE_KEEP=none holds every
# other net, for changes spread over the die. On top-route-7's post-route repair the guides of its long
# repaired nets kept 13,656 nets ordinary (and the cells on the changed nets 7,239), and the router's first
# pass over them left 2,931 violations, found as it swept the die: the router's own check finds single-net
# end-of-line markers on the routed database before any repair too (58 in a 60 um square of it, on M2 at
# y = 139.66 um), which the router then works on wherever such a net is ordinary. With every other net held,
# the check after the route finds any held net that a routed one comes too close to, and the next attempt
# routes that net again
keep = os.environ.get("ROUTE_KEEP", "guides")
if keep not in ("guides", "none"):
    sys.exit(f"route: ROUTE_KEEP is {keep}, neither guides nor none")
clearance = int(round(session.number("route_clearance") * block.getDbUnitsPerMicron()))
bin_size = 10 * clearance
bins = {}
for net in routed:
    boxes = [guide.getBox() for guide in net.getGuides()] if keep == "guides" else []
    for box in boxes:
        area = (box.xMin() - clearance, box.yMin() - clearance, box.xMax() + clearance, box.yMax() + clearance)
        for bin_x in range(area[0] // bin_size, area[2] // bin_size + 1):
            for bin_y in range(area[1] // bin_size, area[3] // bin_size + 1):
                bins.setdefault((bin_x, bin_y), []).append(area)


def near(x0, y0, x1, y1):
    for bin_x in range(x0 // bin_size, x1 // bin_size + 1):
        for bin_y in range(y0 // bin_size, y1 // bin_size + 1):
            for area in bins.get((bin_x, bin_y), ()):
                if x0 <= area[2] and x1 >= area[0] and y0 <= area[3] and y1 >= area[1]:
                    return True
    return False


# every other net that keeps its wires is held as a special net, its wires copied as special wires and its own
# wire and guides set aside, so that the router routes the changed nets alone and moves nothing else; a plain
# incremental run worked through the whole die and passed 17 GB in its first pass. Nets near the changed ones
# stay ordinary nets with their wires, which the router keeps unless they break a rule. The held copies leave
# out the patches, which lie within the clearance of their own vias: as special wires the router took each
# patch's ends for line ends, and found end-of-line violations that the merged shapes do not have
held = []
kept = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    shapes = wire_shapes(wire)
    if net.getName() in retried or any(near(*extent(shape)) for shape in shapes + patches(wire)):
        kept.append((net, signature(shapes + patches(wire))))
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if len(shape) == 4:
            odb.dbSBox_create(swire, shape[0], shape[1], shape[2], "NONE")
        else:
            odb.dbSBox_create(swire, *shape, "NONE")
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper())
              for guide in net.getGuides()]
    net.clearGuides()
    wire.detach()
    net.setSpecial()
    held.append((net, swire, wire, guides))
if keep == "guides":
    where = f"{len(kept)} kept as ordinary nets within {session.setting('route_clearance')} um of the changed nets' guides"
else:
    where = f"{len(kept)} kept as ordinary nets, those that the last check named"
print(f"route: {len(held)} nets held, {where}, {len(routed)} to route")

# with the other nets held, the router ended in a segmentation fault while it wrote its access points back
# over those of the base revision's route (updateDbAccessPoints); they are cleared first, as in a database
# read from DEF
pin_access = set()
for inst in block.getInsts():
    pin_access.add((inst.getMaster(), inst.getPinAccessIdx()))
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
for master, index in pin_access:
    if index >= 0:
        master.clearPinAccess(index)

session.tcl("set_routing_layers -signal $min_routing_layer-$max_routing_layer")
session.tcl(f"detailed_route -output_drc {run_dir}/{stage}_drc.rpt -drc_report_iter_step 5 -verbose 1")
violations = int(session.tcl("drt::detailed_route_num_drvs"))
if violations:
    # the nets that the router's remaining violations name and that it held (neither routed here nor kept
    # ordinary) are kept ordinary in the next attempt, so that the router may move them as well: on the
    # release-1 build's repair route the router ended with two M2 shorts between a routed net and a held one
    # (_14711_ and net22179, _09837_ and net22181). A violation that names no such net fails the stage
    marker = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
    report = f"{run_dir}/{stage}_drc.rpt"
    if not os.path.isfile(report):
        sys.exit(f"route: the router ended with {violations} violations and wrote no {report}")
    text = open(report).read()
    markers = marker.findall(text)
    if len(markers) != text.count("violation type:") or not markers:
        sys.exit(f"route: the router ended with {violations} violations; {len(markers)} of the "
                 f"{text.count('violation type:')} markers in {report} read")
    by_name = {}
    for net in block.getNets():
        by_name.setdefault(net.getName().replace("\\", ""), []).append(net.getName())
    held_names = {net.getName() for net, *_ in held}
    named = set()
    for kind, sources, *corners, layer in markers:
        names = [name for source in sources.split() if source.startswith("net:")
                 for name in by_name.get(source[4:].replace("\\", ""), [])]
        print(f"route: {kind} on {layer} at {corners[0]} {corners[1]} um: {' '.join(names) or sources}")
        named.update(name for name in names if name in held_names)
    if not named:
        sys.exit(f"route: the router ended with {violations} violations, see {report}; they name no held net")
    with open(f"{run_dir}/{stage}_retry.nets", "a") as names:
        names.write("".join(f"{name}\n" for name in sorted(named)))
    sys.exit(f"route: the router ended with {violations} violations, see {report}; "
             f"{len(named)} held nets that they name added for the next attempt")

# the held nets get their own wires and guides back
for net, swire, wire, guides in held:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)
    for layer, via_layer, box, congested, to_term, jumper in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)
unrouted = [net.getName() for net in routed + [net for net, _ in kept] if net.getWire() is None]
if unrouted:
    sys.exit(f"route: {len(unrouted)} nets left without wires: {unrouted[:5]}")
print(f"route: {len(routed)} nets routed, {len(held)} held nets restored")

# the nets whose wires the router wrote, for the check that follows
rewired = [net for net, before in kept if signature(wire_shapes(net.getWire()) + patches(net.getWire())) != before]
print(f"route: {len(rewired)} of the {len(kept)} ordinary nets with other wires than before")
with open(f"{run_dir}/{stage}.nets", "w") as names:
    names.write("".join(f"{net.getName()}\n" for net in routed + rewired))

session.tcl(f"check_antennas -report_file {run_dir}/{stage}_antennas.rpt")
session.design.writeDb(f"{run_dir}/{stage}_routed.odb")
