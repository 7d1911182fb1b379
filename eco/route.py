import os
import sys

import odb

sys.path.insert(0, "flow")
from session import Session

run_dir = os.environ["RUN_DIR"]
session = Session()
session.read_database(f"{run_dir}/buffer.odb")
block = session.design.getBlock()

# pins that the router found without an access point in an earlier attempt (DRT-1231) lose the wires of every
# net on their cell, and those nets are routed with the changed ones
retry_file = f"{run_dir}/route_retry.pins"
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

# every net that keeps its wires is held as a special net, its wires copied as special wires and its own
# wire and guides set aside, so that the router routes the changed nets alone and moves nothing else;
# a plain incremental run worked through the whole die and passed 17 GB in its first pass
held = []
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(swire, via, shape.xMin() - via.getBBox().xMin(), shape.yMin() - via.getBBox().yMin(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), "NONE")
    guides = [(guide.getLayer(), guide.getViaLayer(), guide.getBox(), guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper())
              for guide in net.getGuides()]
    net.clearGuides()
    wire.detach()
    net.setSpecial()
    held.append((net, swire, wire, guides))
routed = [net for net in block.getNets() if not net.isSpecial() and net.getSigType() in ("SIGNAL", "CLOCK")]
print(f"route: {len(held)} nets held, {len(routed)} to route")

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
session.tcl(f"detailed_route -output_drc {run_dir}/detail_route_drc.rpt -drc_report_iter_step 5 -verbose 1")

# the held nets get their own wires and guides back
for net, swire, wire, guides in held:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    wire.attach(net)
    for layer, via_layer, box, congested, to_term, jumper in guides:
        guide = odb.dbGuide_create(net, layer, via_layer, box, congested)
        guide.setIsConnectedToTerm(to_term)
        guide.setIsJumper(jumper)
unrouted = [net.getName() for net in routed if net.getWire() is None and len(list(net.getITerms())) + len(list(net.getBTerms())) > 1]
if unrouted:
    sys.exit(f"route: {len(unrouted)} nets left without wires: {unrouted[:5]}")
print(f"route: {len(routed)} nets routed, {len(held)} held nets restored")

session.tcl(f"check_antennas -report_file {run_dir}/detail_route_antennas.rpt")
session.design.writeDb(f"{run_dir}/detail_route.odb")
