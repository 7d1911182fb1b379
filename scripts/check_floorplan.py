import collections
import os
import re
import subprocess
import sys
import tomllib

import odb

failures = []


def check(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
    if not passed:
        failures.append(name)


def settings(config, names):
    script = f"source {config}\n" + "".join(f'puts "{name}=[set {name}]"\n' for name in names)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in output.splitlines())


# run under openroad -python, the database and the level's settings from the environment
database = os.environ.get("CHECK_DATABASE", "")
config = os.environ.get("LEVEL_CONFIG", "")
if not os.path.isfile(database) or not os.path.isfile(config):
    sys.exit(f"check_floorplan: missing input: database '{database}', settings '{config}'")

flow = settings(config, ["top", "die_width", "die_height", "target_utilisation", "macro_halo",
                         "pin_layer", "min_routing_layer", "max_routing_layer", "pin_edge", "non_scan_masters"])
limits_file = f"signoff/{flow['top']}.limits.toml"
with open(limits_file, "rb") as handle:
    limits = tomllib.load(handle)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
physical = {inst.getId() for inst in insts if inst.getMaster().getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
            or inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))}
logic = [inst for inst in insts if not inst.getMaster().isBlock() and inst.getId() not in physical]


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu ** 2


# outline
width = die.dx() / dbu
height = die.dy() / dbu
check("die", (width, height) == (float(flow["die_width"]), float(flow["die_height"])),
      f"{width:.3f} x {height:.3f} um")

# starting utilisation: cells, taps and macros over the core
core_area = core.dx() * core.dy() / dbu ** 2
utilisation = 100 * sum(area(inst) for inst in insts) / core_area
target = float(flow["target_utilisation"])
if os.environ.get("CHECK_ROUTED"):
    print(f"SKIP  utilisation: {utilisation:.1f}% with fill and repair cells, the starting target is judged at placement")
else:
    check("utilisation", abs(utilisation - target) <= 2.0, f"{utilisation:.1f}% against {target:.0f}% (within 2 points)")

# macros: inside the core, on the grid, apart, R0 or MY, fixed, pin edge facing a free channel
grid = tech.getManufacturingGrid()
Box = collections.namedtuple("Box", "x0 y0 x1 y1")
boxes = [(inst, Box(inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()))
         for inst in macros]
for inst, box in boxes:
    name = inst.getName()
    inside = core.xMin() <= box.x0 and box.x1 <= core.xMax() and core.yMin() <= box.y0 and box.y1 <= core.yMax()
    on_grid = box.x0 % grid == 0 and box.y0 % grid == 0
    apart = all(box.x1 <= other.x0 or other.x1 <= box.x0 or box.y1 <= other.y0 or other.y1 <= box.y0
                for peer, other in boxes if peer is not inst)
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    check(f"macro {name} placed", inside and on_grid and apart and fixed,
          f"{inst.getOrient()} at {box.x0 / dbu:.3f} {box.y0 / dbu:.3f}, {inst.getPlacementStatus()}")
    orient = inst.getOrient()
    if orient not in ("R0", "MY"):
        check(f"macro {name} orientation", False, f"{orient}, pins must stay on a vertical edge")
        continue
    # fakeram signal pins sit on the left edge of the master, which MY turns to the east
    edge = box.x0 if orient == "R0" else box.x1
    facing = [other for peer, other in boxes if peer is not inst and other.y0 < box.y1 and box.y0 < other.y1]
    if orient == "R0":
        clearance = min([edge - other.x1 for other in facing if other.x1 <= edge] + [edge - core.xMin()])
    else:
        clearance = min([other.x0 - edge for other in facing if other.x0 >= edge] + [core.xMax() - edge])
    check(f"macro {name} pin channel", clearance / dbu >= 9.5, f"{clearance / dbu:.2f} um in front of its pin edge")

# keep-outs: no row within the halo of a macro, no cell over a macro, and once legal none within the halo
halo = int(float(flow["macro_halo"]) * dbu)


def near(x0, y0, x1, y1, margin):
    return [box for _, box in boxes
            if x0 < box.x1 + margin and box.x0 - margin < x1 and y0 < box.y1 + margin and box.y0 - margin < y1]


site = block.getRows()[0].getSite()
site_width = site.getWidth()
rows = [Box(*row.getOrigin(), row.getOrigin()[0] + row.getSiteCount() * site_width, row.getOrigin()[1] + site.getHeight())
        for row in block.getRows()]
rows_inside = sum(1 for row in rows if near(*row, halo - 1))
row_starts = {row.y0: row.x0 for row in rows}
legal = all(inst.getLocation()[1] in row_starts
            and (inst.getLocation()[0] - row_starts[inst.getLocation()[1]]) % site_width == 0 for inst in logic)
over = 0
inside_halo = 0
for inst in logic:
    box = inst.getBBox()
    if near(box.xMin(), box.yMin(), box.xMax(), box.yMax(), 0):
        over += 1
    elif near(box.xMin(), box.yMin(), box.xMax(), box.yMax(), halo - 1):
        inside_halo += 1
check("macro keep-outs", rows_inside == 0 and (over == inside_halo == 0 or not legal),
      f"{rows_inside} rows and {inside_halo} cells within {flow['macro_halo']} um of a macro, {over} cells over one"
      + ("" if legal else " (cells not yet legalised)"))

# signal pins on the pin edge and layer, bank 0 west of the centre, bank 1 east, clk at the centre
centre = (die.xMin() + die.xMax()) / 2
wrong = []
clock_offset = None
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if not pins:
        wrong.append(f"{bterm.getName()} unplaced")
        continue
    for bpin in pins:
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            x = (box.xMin() + box.xMax()) / 2
            on_edge = box.yMax() == die.yMax() if flow["pin_edge"] == "north" else True
            name = bterm.getName()
            side_ok = not (name.startswith("bank0_") and x >= centre) and not (name.startswith("bank1_") and x <= centre)
            if name.startswith("busy["):
                side_ok = (x < centre) == name.endswith("[0]")
            if layer != flow["pin_layer"] or not on_edge or not side_ok:
                wrong.append(f"{name} {layer} at {x / dbu:.2f}")
            if name == "clk":
                clock_offset = abs(x - centre) / dbu
check("pin sides", not wrong, f"{len(wrong)} misplaced {wrong[:5]}")
check("clock pin at the centre", clock_offset is not None and clock_offset <= 1.0,
      f"{clock_offset if clock_offset is None else round(clock_offset, 3)} um from the centre")

# routing layers of the flow against the level's limits, pins and supply pins below them
top_layer = limits["routing"]["top_layer"]
top_supply = limits["routing"]["top_supply_layer"]
layer_number = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
check("routing layers", flow["max_routing_layer"] == top_layer and flow["min_routing_layer"] == "M2",
      f"flow {flow['min_routing_layer']}-{flow['max_routing_layer']}, limit {top_layer}")
supply_layers = {box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
                 for wire in net.getSWires() for box in wire.getWires() if not box.isVia()}
high = sorted(layer for layer in supply_layers if layer_number.get(layer, 0) > layer_number[top_supply])
check("supply layers", not high, f"{sorted(supply_layers)}, limit {top_supply}")

# supply pins of the tile: straps of each net symmetric about mid-height
middle = (die.yMin() + die.yMax()) / 2
asymmetric = []
for net_name in ("VDD", "VSS"):
    bterm = block.findBTerm(net_name)
    if bterm is None:
        asymmetric.append(f"{net_name} has no pin")
        continue
    centres = {(box.yMin() + box.yMax()) for bpin in bterm.getBPins() for box in bpin.getBoxes()
               if box.getTechLayer().getName() == top_supply and box.getDX() > box.getDY()}
    mirrored = {2 * 2 * middle - value for value in centres}
    if not centres or centres != mirrored:
        asymmetric.append(f"{net_name} {len(centres)} straps")
check("supply pins symmetric", not asymmetric, f"{asymmetric or 'VDD and VSS mirror onto themselves'}")

# scan: every flop an SDFH whose SE is scan_en, through buffers and hold delay cells, and whose SI is driven
scan_port = block.findBTerm("scan_en")


def from_port(net, port, seen=None):
    seen = seen or set()
    if net is None or net.getId() in seen:
        return False
    seen.add(net.getId())
    if port in list(net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and iterm.getInst().getMaster().getName().startswith(("BUF", "HB")):
            source = iterm.getInst().findITerm("A").getNet()
            return from_port(source, port, seen)
    return False


masters = collections.Counter()
plain = collections.Counter()
enable_nets = {}
for inst in logic:
    name = inst.getMaster().getName()
    if re.match(r"SDFH", name):
        masters[name] += 1
        enable = inst.findITerm("SE").getNet()
        if enable is not None and enable.getId() not in enable_nets:
            enable_nets[enable.getId()] = from_port(enable, scan_port)
        if enable is None or not enable_nets[enable.getId()] or inst.findITerm("SI").getNet() is None:
            plain[f"{name} off scan_en"] += 1
    elif re.match(r"(DFF|DHL|DLL|SDFL)", name) and name not in flow["non_scan_masters"].split():
        plain[name] += 1
check("scan flops", not plain and sum(masters.values()) > 0,
      f"{sum(masters.values())} SDFH, others {dict(plain)}, kept out by the level {flow['non_scan_masters'] or 'none'}")

# chains: each scan input reaches its scan output through SI and QN pins alone, with buffers and inverters
# between them, every scan flop on exactly one chain, and the chains within one flop of each other in length
def next_loads(net):
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif not inst.getMaster().isBlock() and len([i for i in inst.getITerms() if i.isInputSignal()]) == 1 \
                and inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            found += next_loads(next(i for i in inst.getITerms() if i.isOutputSignal()).getNet())
    return found


def reaches(net, port, depth=0):
    if net is None or depth > 16:
        return False
    if port in list(net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            if reaches(next(i for i in inst.getITerms() if i.isOutputSignal()).getNet(), port, depth + 1):
                return True
    return False


chains = {}
seen = set()
broken = []
for bterm in block.getBTerms():
    match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
    if not match:
        continue
    index = int(match.group(1))
    end = block.findBTerm(f"scan_out[{index}]")
    net = bterm.getNet()
    length = 0
    while net is not None and not reaches(net, end):
        loads = [inst for inst in next_loads(net) if inst.getId() not in seen]
        if len(loads) != 1:
            broken.append(f"chain {index} splits or stops after {length} flops")
            break
        seen.add(loads[0].getId())
        length += 1
        net = loads[0].findITerm("QN").getNet()
    chains[index] = length
sdfh = sum(masters.values())
lengths = sorted(chains.values())
balanced = bool(lengths) and lengths[-1] - lengths[0] <= 1
check("scan chains", not broken and len(seen) == sdfh and balanced and sorted(chains) == list(range(len(chains))),
      f"{len(chains)} chains of {lengths} flops, {len(seen)} of {sdfh} scan flops on them {broken[:3]}")

# threshold voltage mix
flavours = collections.Counter(inst.getMaster().getName().rsplit("_", 1)[-1] for inst in logic)
slvt = 100 * flavours["SL"] / max(1, len(logic))
check("SLVT share", slvt <= 35.0, f"{slvt:.1f}% of {len(logic)} cells ({dict(flavours)})")

# every supply pin on its net
floating = 0
for inst in insts:
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getName() != ("VDD" if kind == "POWER" else "VSS"):
                floating += 1
check("supply pins connected", floating == 0, f"{floating} supply pins off VDD or VSS")

print(f"check_floorplan: {len(failures)} failed" if failures else "check_floorplan: all passed")
sys.exit(1 if failures else 0)
