import collections
import math
import os
import re
import sys

import numpy
import odb

sys.path.insert(0, "flow")
from session import Session

run_dir = os.environ["RUN_DIR"]
session = Session()
session.read_database(f"{run_dir}/global_place.odb")
design = session.design
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return len(inputs) == 1 and not design.isSequential(inst.getMaster()) and not inst.getMaster().isBlock()


def clock_of(net):
    # the clock port behind a clock pin, through buffers, inverters and clock gates, and the first clock gate
    gate = None
    for _ in range(32):
        if net is None:
            return None, None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0], gate or ports[0]
        driver = net.getFirstOutput()
        if driver is None:
            return None, None
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            gate = gate or inst.getName()
            net = inst.findITerm("CLK").getNet()
        elif single_input(inst):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        else:
            return None, None
    return None, None


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_{pin}_scan")
        iterm.connect(net)
    return net


# a chain element: the pin that takes the chain in, the net that carries it on, its clock and length
Element = collections.namedtuple("Element", "name clock gate length entry exit location links")

# synchroniser pairs: the first stage is always followed by its own second stage, so no chain ends on it
first_stage = re.compile(session.setting("sync_first_stage_pattern"))
flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
paired = {}
for name, inst in flops.items():
    if not first_stage.fullmatch(name.replace("\\", "")):
        continue
    net = inst.findITerm("QN").getNet()
    for _ in range(8):
        loads = [iterm.getInst() for iterm in net.getITerms()
                 if iterm.isInputSignal() and iterm.getMTerm().getName() != "SI"] if net else []
        if len(loads) != 1:
            break
        if loads[0].getName() in flops and loads[0].findITerm("D").getNet().getId() == net.getId():
            paired[name] = loads[0].getName()
            break
        if not single_input(loads[0]):
            break
        net = next(iterm for iterm in loads[0].getITerms() if iterm.isOutputSignal()).getNet()
    if name not in paired:
        loads = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()] if net else []
        sys.exit(f"scan stitch: synchroniser first stage {name} has no second stage of its own, it drives {loads}")

elements = []
second_stages = set(paired.values())
for name, inst in flops.items():
    if name in second_stages:
        continue
    clock, gate = clock_of(inst.findITerm("CLK").getNet())
    if clock is None:
        sys.exit(f"scan stitch: no clock port found behind {name}")
    if name in paired:
        second = flops[paired[name]]
        elements.append(Element(name, clock, gate, 2, inst.findITerm("SI"), output_net(second, "QN"),
                                centre(inst.getBBox()), [(second.findITerm("SI"), output_net(inst, "QN"))]))
    else:
        elements.append(Element(name, clock, gate, 1, inst.findITerm("SI"), output_net(inst, "QN"),
                                centre(inst.getBBox()), []))

# chains of hardened blocks, each taken whole as one element, its length from the block's own stitch
block_chains = {}
if session.tcl("info exists block_chains") == "1":
    items = session.setting("block_chains").split()
    for master, listing in zip(items[0::2], items[1::2]):
        with open(listing) as handle:
            block_chains[master] = {int(fields[1]): int(fields[2]) for fields in
                                    (line.split() for line in handle if line.startswith("chain "))}
scan_in_name = session.setting("scan_in_port")
scan_out_name = session.setting("scan_out_port")
for inst in block.getInsts():
    lengths = block_chains.get(inst.getMaster().getName())
    if lengths is None:
        continue
    clock, gate = clock_of(inst.findITerm("clk").getNet())
    for index, length in sorted(lengths.items()):
        entry = inst.findITerm(f"{scan_in_name}[{index}]")
        exit_net = output_net(inst, f"{scan_out_name}[{index}]")
        elements.append(Element(f"{inst.getName()}/{scan_in_name}[{index}]", clock, inst.getName(), length, entry,
                                exit_net, centre(entry.getBBox()), []))

# chains by clock, from the level's settings: clock, first and last chain index
chain_ranges = session.setting("scan_chain_clocks").split()
ports = {}
for clock, first, last in zip(chain_ranges[0::3], chain_ranges[1::3], chain_ranges[2::3]):
    for index in range(int(first), int(last) + 1):
        ports[index] = (clock, block.findBTerm(f"{scan_in_name}[{index}]"), block.findBTerm(f"{scan_out_name}[{index}]"))
missing = [index for index, (_, scan_in, scan_out) in ports.items() if scan_in is None or scan_out is None]
if missing:
    sys.exit(f"scan stitch: chains {missing} have no scan ports")
unclaimed = sorted({element.clock for element in elements} - {clock for clock, _, _ in ports.values()})
if unclaimed:
    sys.exit(f"scan stitch: no chain for flops on {unclaimed}")


def port_location(bterm):
    return centre(next(iter(bterm.getBPins())).getBBox())


# each clock's elements in sectors of equal length by their bearing from west to east round the scan pins,
# one chain a sector, then each chain in nearest-neighbour order from its scan input; a step to a flop
# behind another clock gate counts a penalty, because the skew between gated branches costs hold buffers
group_penalty = session.number("scan_group_penalty")
chains = {}
for clock in sorted({clock for clock, _, _ in ports.values()}):
    indices = sorted(index for index, (port_clock, _, _) in ports.items() if port_clock == clock)
    members = [element for element in elements if element.clock == clock]
    pins = [port_location(ports[index][1]) for index in indices]
    origin = (sum(x for x, _ in pins) / len(pins), sum(y for _, y in pins) / len(pins))
    members.sort(key=lambda element: math.atan2(abs(element.location[1] - origin[1]), origin[0] - element.location[0]))
    total = sum(element.length for element in members)
    start = 0
    done = 0
    for count, index in enumerate(indices, 1):
        target = total * count / len(indices)
        end = start
        while end < len(members) and (end == start or count == len(indices)
                                      or abs(done + members[end].length - target) <= abs(done - target)):
            done += members[end].length
            end += 1
        sector = members[start:end]
        start = end
        points = numpy.array([element.location for element in sector])
        gate_names = sorted({element.gate for element in sector})
        gates = numpy.array([gate_names.index(element.gate) for element in sector])
        # a chain starts on a flop of this level where it has one, since a block's scan input is timed
        # against the block's early clock and cannot take the port's budget over the wire from the port
        blocks = numpy.array(["/" in element.name for element in sector])
        left = numpy.ones(len(sector), dtype=bool)
        here = numpy.array(port_location(ports[index][1]))
        gate = -1
        order = []
        for _ in range(len(sector)):
            distance = numpy.abs(points - here).sum(axis=1) + group_penalty * (gates != gate)
            if not order and not blocks.all():
                distance[blocks] = numpy.inf
            distance[~left] = numpy.inf
            nearest = int(numpy.argmin(distance))
            left[nearest] = False
            order.append(sector[nearest])
            here = points[nearest]
            gate = gates[nearest]
        chains[index] = order
    if start != len(members):
        sys.exit(f"scan stitch: {len(members) - start} elements on {clock} left out of the chains")

# stitch: each scan input to the previous element's output, the last output to the scan output port
ties = set()
wire = 0.0
for index, order in sorted(chains.items()):
    clock, scan_in, scan_out = ports[index]
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, scan_in.getName())
        scan_in.connect(net)
    here = port_location(scan_in)
    for element in order:
        old = element.entry.getNet()
        if old is not None and old.getFirstOutput() is not None and \
                old.getFirstOutput().getInst().getMaster().getName().startswith("TIE"):
            ties.add(old.getFirstOutput().getInst().getName())
        element.entry.disconnect()
        element.entry.connect(net)
        for link_entry, link_net in element.links:
            link_entry.disconnect()
            link_entry.connect(link_net)
        wire += abs(element.location[0] - here[0]) + abs(element.location[1] - here[1])
        here = element.location
        net = element.exit
    old = scan_out.getNet()
    if old is not None and old.getFirstOutput() is not None and \
            old.getFirstOutput().getInst().getMaster().getName().startswith("TIE"):
        ties.add(old.getFirstOutput().getInst().getName())
    scan_out.disconnect()
    # a net that already reaches a port gets a buffer of its own for the scan output
    if list(net.getBTerms()):
        buffer = odb.dbInst_create(block, db.findMaster(session.setting("buffer_master")), f"scan_out_{index}_buffer")
        buffer.setLocation(*[int(value * dbu) for value in port_location(scan_out)])
        buffer.setPlacementStatus("PLACED")
        buffer.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"scan_out_{index}_buffered")
        buffer.findITerm("Y").connect(net)
    scan_out.connect(net)
    wire += abs(port_location(scan_out)[0] - here[0]) + abs(port_location(scan_out)[1] - here[1])

# tie cells that the scan ports and self loops held, left without a load
removed = 0
for name in sorted(ties):
    inst = block.findInst(name)
    net = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal()).getNet()
    if net is None or (not [iterm for iterm in net.getITerms() if iterm.getInst() != inst] and not list(net.getBTerms())):
        odb.dbInst_destroy(inst)
        if net is not None:
            odb.dbNet_destroy(net)
        removed += 1

# chain listing, for the level above and the shift simulation
with open(f"{run_dir}/stitch.chains", "w") as handle:
    handle.write("# generated by flow/scan_stitch.py: chain, index, length in flops, clock, then its elements in shift order\n")
    for index, order in sorted(chains.items()):
        length = sum(element.length for element in order)
        handle.write(f"chain {index} {length} {ports[index][0]}\n")
        for element in order:
            handle.write(f"  {element.name}\n")
            if element.name in paired:
                handle.write(f"  {paired[element.name]}\n")
for index, order in sorted(chains.items()):
    print(f"scan stitch: chain {index} on {ports[index][0]}: {len(order)} elements, "
          f"{sum(element.length for element in order)} flops")
changes = sum(1 for order in chains.values() for first, second in zip(order, order[1:]) if first.gate != second.gate)
print(f"scan stitch: {changes} steps between clock gates, {len(paired)} synchroniser pairs kept together, "
      f"{removed} tie cells removed, {wire:.0f} um of chain wire by manhattan distance")

session.tcl("global_connect")
design.writeDb(f"{run_dir}/stitch.odb")
