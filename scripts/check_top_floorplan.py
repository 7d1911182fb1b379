import bisect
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


# run under openroad -python, the placed database and the level's settings from the environment
database = os.environ.get("CHECK_DATABASE", "")
config = os.environ.get("LEVEL_CONFIG", "")
if not os.path.isfile(database) or not os.path.isfile(config):
    sys.exit(f"check_top_floorplan: missing input: database '{database}', settings '{config}'")

flow = settings(config, ["top", "tile_pattern", "die_margin", "channel_width", "spine_height", "side_pin_layer",
                         "south_pin_layer", "west_pins", "east_pins", "south_channel", "key_registers",
                         "result_registers", "port_register_reach", "chip_track_layer", "chip_track_phase",
                         "min_routing_layer", "max_routing_layer", "non_scan_masters"])
with open(f"signoff/{flow['top']}.limits.toml", "rb") as handle:
    limits = tomllib.load(handle)

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
insts = list(block.getInsts())


def microns(value):
    return value / dbu


def plain_name(inst):
    return inst.getName().replace("\\", "")


# tiles: four a row, the north row MX and the south row R0, west to east, fixed on the m5 pitch
tile_pattern = re.compile(flow["tile_pattern"])
tiles = {}
for inst in insts:
    match = tile_pattern.fullmatch(inst.getName())
    if inst.getMaster().isBlock() and match:
        tiles[(match.group(1), int(match.group(2)))] = inst
expected = {(row, column) for row in "ns" for column in range(4)}
check("tiles", set(tiles) == expected, f"{len(tiles)} found: {' '.join(sorted(inst.getName() for inst in tiles.values()))}")
if set(tiles) != expected:
    sys.exit("check_top_floorplan: 1 failed")
m5_pitch = tech.findLayer("M5").getPitchX()
for (row, column), inst in sorted(tiles.items()):
    box = inst.getBBox()
    orient = inst.getOrient()
    wanted = "MX" if row == "n" else "R0"
    inside = die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()
    fixed = inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
    check(f"tile {inst.getName()}", orient == wanted and inside and fixed and box.xMin() % m5_pitch == 0,
          f"{orient} (wanted {wanted}) at {microns(box.xMin()):.3f} {microns(box.yMin()):.3f}, {inst.getPlacementStatus()}")

# rows: west to east, the north row above the south row with the spine between, each pin edge facing the spine
north = [tiles[("n", column)].getBBox() for column in range(4)]
south = [tiles[("s", column)].getBBox() for column in range(4)]
ordered = all(a.xMax() < b.xMin() for a, b in zip(north, north[1:])) and all(a.xMax() < b.xMin() for a, b in zip(south, south[1:]))
spine_bottom = max(box.yMax() for box in south)
spine_top = min(box.yMin() for box in north)
spine = microns(spine_top - spine_bottom)
check("tile rows", ordered and abs(spine - float(flow["spine_height"])) <= 2.0,
      f"spine {spine:.3f} um between the rows (planned {float(flow['spine_height']):.0f}), columns west to east")

# channels: at most 12 um between neighbours, and the die margin round the tiles
channels = [microns(b.xMin() - a.xMax()) for row in (north, south) for a, b in zip(row, row[1:])]
check("channels", all(0 < width <= 12.0 for width in channels), f"{', '.join(f'{width:.3f}' for width in channels)} um, at most 12")
margins = [microns(min(box.xMin() for box in north + south) - die.xMin()), microns(die.xMax() - max(box.xMax() for box in north + south)),
           microns(min(box.yMin() for box in south) - die.yMin()), microns(die.yMax() - max(box.yMax() for box in north))]
check("die margin", min(margins) >= float(flow["die_margin"]) - 0.001,
      f"west {margins[0]:.3f}, east {margins[1]:.3f}, south {margins[2]:.3f}, north {margins[3]:.3f} um, die {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um")


# pin sides: keys west and results east at spine height, everything else south at the middle channel's mouth
def base_name(bterm):
    return re.sub(r"\[\d+\]$", "", bterm.getName())


west_names = set(flow["west_pins"].split())
east_names = set(flow["east_pins"].split())
left, right = (int(column) for column in flow["south_channel"].split())
mouth = (south[left].xMax(), south[right].xMin())
slack = dbu
wrong = []
spans = {"west": [], "east": []}
sides = collections.Counter()
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        wrong.append(f"{bterm.getName()} unplaced")
        continue
    for box in boxes:
        layer = box.getTechLayer().getName()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        name = base_name(bterm)
        if name in west_names:
            side = "west"
            good = box.xMin() == die.xMin() and layer == flow["side_pin_layer"] and spine_bottom <= y <= spine_top
            spans["west"].append(y)
        elif name in east_names:
            side = "east"
            good = box.xMax() == die.xMax() and layer == flow["side_pin_layer"] and spine_bottom <= y <= spine_top
            spans["east"].append(y)
        else:
            side = "south"
            good = box.yMin() == die.yMin() and layer == flow["south_pin_layer"] and mouth[0] - slack <= x <= mouth[1] + slack
        sides[side] += 1
        if not good:
            wrong.append(f"{bterm.getName()} {layer} at {microns(x):.2f} {microns(y):.2f}")
check("pin sides", not wrong and sides["west"] and sides["east"],
      f"west {sides['west']}, east {sides['east']}, south {sides['south']} within 1 um of the channel mouth"
      f" {microns(mouth[0]):.3f} to {microns(mouth[1]):.3f} um; {len(wrong)} misplaced {wrong[:4]}")

# chip tracks: every third m7 track blocked over the whole outline, and no shape of this block on one
track_layer = tech.findLayer(flow["chip_track_layer"])
track_grid = block.findTrackGrid(track_layer)
phase = int(flow["chip_track_phase"])
track_half = track_layer.getWidth() // 2
all_tracks = list(track_grid.getGridX()) if track_grid else []
chip_tracks = [x for index, x in enumerate(all_tracks) if index % 3 == phase]
obstructions = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in
                (obstruction.getBBox() for obstruction in block.getObstructions()) if box.getTechLayer() == track_layer]
full_height = {(x0 + x1) // 2 for x0, y0, x1, y1 in obstructions if y0 <= die.yMin() and y1 >= die.yMax() and x1 - x0 >= 2 * track_half}
unblocked = [x for x in chip_tracks if x not in full_height]
check("chip tracks blocked", chip_tracks and not unblocked,
      f"{len(chip_tracks)} of {len(all_tracks)} {track_layer.getName()} tracks, {len(unblocked)} without an obstruction over the die")

chip_set = sorted(chip_tracks)


def on_chip_track(x0, x1):
    low = x0 - track_half
    high = x1 + track_half
    index = bisect.bisect_left(chip_set, low + 1)
    return index < len(chip_set) and chip_set[index] < high


def supply_shapes(box):
    if not box.isVia():
        return [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]
    via = box.getTechVia() or box.getBlockVia()
    x, y = box.getViaXY()
    return [(shape.getTechLayer(), x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()) for shape in via.getBoxes()]


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        segment = odb.dbWirePathShape()
        while paths.getNextShape(segment):
            yield segment.layer, segment.shape


on_tracks = []
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            for layer, x0, y0, x1, y1 in supply_shapes(box):
                if layer == track_layer and on_chip_track(x0, x1):
                    on_tracks.append(f"{net.getName()} at {microns(x0):.3f} {microns(y0):.3f}")
    wire = net.getWire()
    if wire is not None:
        for layer, shape in wire_shapes(wire):
            if not shape.isVia() and layer == track_layer and on_chip_track(shape.xMin(), shape.xMax()):
                on_tracks.append(f"{net.getName()} at {microns(shape.xMin()):.3f} {microns(shape.yMin()):.3f}")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer() == track_layer and on_chip_track(box.xMin(), box.xMax()):
                on_tracks.append(f"pin {bterm.getName()}")
check("chip tracks free", not on_tracks, f"{len(on_tracks)} shapes of this block on a chip track {on_tracks[:3]}")

# base revision: m7 over the north row blocked for signals, but for the holes round the supply stacks
band = (min(box.yMin() for box in north), max(box.yMax() for box in north))
top_tracks = [x for index, x in enumerate(all_tracks) if index % 3 != phase]
covered = collections.defaultdict(list)
for x0, y0, x1, y1 in obstructions:
    low, high = max(y0, band[0]), min(y1, band[1])
    if high <= low:
        continue
    first = bisect.bisect_left(top_tracks, x0 + track_half)
    last = bisect.bisect_right(top_tracks, x1 - track_half)
    for x in top_tracks[first:last]:
        covered[x].append((low, high))
open_length = 0
for x in top_tracks:
    position = band[0]
    for low, high in sorted(covered[x]):
        if low > position:
            open_length += low - position
        position = max(position, high)
    open_length += max(0, band[1] - position)
open_share = 100 * open_length / max(1, len(top_tracks) * (band[1] - band[0]))
check("north row m7 blocked", top_tracks and open_share <= 1.0,
      f"{open_share:.2f}% of the top's m7 track length over the north row left open, at most 1%")

# routing layers: no signal layer above the limit, supplies below theirs
top_layer = limits["routing"]["top_layer"]
top_supply = limits["routing"]["top_supply_layer"]
level = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getType() == "ROUTING"}
high_signal = set()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    for layer, shape in wire_shapes(wire):
        if layer is not None and level.get(layer.getName(), 0) > level[top_layer]:
            high_signal.add(layer.getName())
high_pins = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for bpin in bterm.getBPins() for box in bpin.getBoxes() if level.get(box.getTechLayer().getName(), 0) > level[top_layer]}
check("signal layers", flow["max_routing_layer"] == top_layer and not high_signal and not high_pins,
      f"flow {flow['min_routing_layer']}-{flow['max_routing_layer']}, limit {top_layer}, signal shapes above it {sorted(high_signal)},"
      f" pins above it {sorted(high_pins)}")
supply_boxes = [box for net in block.getNets() if net.isSpecial() for swire in net.getSWires()
                for box in swire.getWires() if not box.isVia()]
supply_layers = {box.getTechLayer().getName() for box in supply_boxes}
# on the signal top layer the supplies have only via landings, never a strap; the resized grid's stacks from M8
# to M6 land on M7 with three cuts in a stripe 0.236 um long (43,929 of them in top-route-8), so a landing is
# at most 0.25 um and anything longer counts as a strap
top_straps = [box for box in supply_boxes if box.getTechLayer().getName() == top_layer and max(box.getDX(), box.getDY()) > dbu // 4]
check("supply layers", not [layer for layer in supply_layers if level.get(layer, 0) > level[top_supply]] and not top_straps,
      f"{sorted(supply_layers)}, limit {top_supply}, {len(top_straps)} {top_layer} shapes longer than 0.25 um")


# port registers within reach of their pin group: distance from the cell centre to the nearest point of the group
def registers(patterns):
    expression = re.compile("|".join(f"(?:{pattern})" for pattern in patterns.split()))
    return [inst for inst in insts if expression.fullmatch(plain_name(inst))]


reach = float(flow["port_register_reach"])
for title, patterns, edge, span in (("key port registers", flow["key_registers"], die.xMin(), spans["west"]),
                                    ("result port registers", flow["result_registers"], die.xMax(), spans["east"])):
    found = registers(patterns)
    worst = 0.0
    worst_name = ""
    for inst in found:
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        distance = microns(abs(x - edge) + max(0, min(span) - y, y - max(span))) if span else float("inf")
        if distance > worst:
            worst, worst_name = distance, plain_name(inst)
    fixed = all(inst.getPlacementStatus() in ("FIRM", "LOCKED") for inst in found)
    check(title, found and fixed and worst <= reach,
          f"{len(found)} cells{'' if fixed else ' (not all fixed)'}, farthest {worst:.1f} um from the pins ({worst_name}), at most {reach:.0f}")

# launch and capture registers: the flops that drive or load each tile pin through buffers and inverters,
# within the band beside the tile's pin edge
def single_input(inst):
    master = inst.getMaster()
    inputs = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "INPUT"]
    return len(inputs) == 1 and not master.isBlock() and not master.getName().startswith(("SDF", "DFF", "ICG"))


def flops_at(net, forward, seen):
    found = []
    for iterm in net.getITerms() if net else []:
        inst = iterm.getInst()
        wanted = iterm.isInputSignal() if forward else iterm.isOutputSignal()
        if not wanted or inst.getId() in seen:
            continue
        seen.add(inst.getId())
        name = inst.getMaster().getName()
        if name.startswith(("SDF", "DFF")):
            found.append(inst)
        elif single_input(inst):
            step = next((i for i in inst.getITerms() if (i.isOutputSignal() if forward else i.isInputSignal())), None)
            found += flops_at(step.getNet() if step else None, forward, seen)
    return found


band = float(settings(config, ["bank_band_height"])["bank_band_height"])
farthest = 0.0
count = 0
loose = []
for (row, column), tile in sorted(tiles.items()):
    edge = tile.getBBox().yMax() if row == "s" else tile.getBBox().yMin()
    for iterm in tile.getITerms():
        if not re.match(r"bank[01]_", iterm.getMTerm().getName()) or iterm.getNet() is None:
            continue
        pin = iterm.getBBox()
        for inst in flops_at(iterm.getNet(), iterm.isOutputSignal(), set()):
            box = inst.getBBox()
            count += 1
            depth = microns(abs((box.yMin() + box.yMax()) // 2 - edge))
            distance = microns(abs((box.xMin() + box.xMax()) // 2 - (pin.xMin() + pin.xMax()) // 2)) + depth
            farthest = max(farthest, distance)
            if depth > band or inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                loose.append(f"{plain_name(inst)} {depth:.1f} um from {tile.getName()}")
check("bank registers", count > 0 and not loose,
      f"{count} launch and capture registers fixed within {band:.0f} um of their tile's pin edge, farthest {farthest:.1f} um"
      f" from its pin; {len(loose)} apart {loose[:3]}")

# cells, utilisation of the rows and threshold voltage mix
physical = ("TAPCELL", "FILLER", "DECAP")
logic = [inst for inst in insts if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(physical)]
site = block.getRows()[0].getSite()
row_area = sum(row.getSiteCount() for row in block.getRows()) * site.getWidth() * site.getHeight()
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts if not inst.getMaster().isBlock())
flavours = collections.Counter(inst.getMaster().getName().rsplit("_", 1)[-1] for inst in logic)
slvt = 100 * flavours["SL"] / max(1, len(logic))
check("SLVT share", slvt <= 35.0, f"{slvt:.1f}% of {len(logic)} cells ({dict(flavours)}), rows {100 * cell_area / row_area:.1f}% filled")

# scan: every flop an SDFH but those the level keeps out
# repair may swap a kept flop's threshold voltage flavour
kept = flow["non_scan_masters"].split()
kept_families = {re.sub(r"_[A-Z]+$", "", name) for name in kept}
plain = collections.Counter(inst.getMaster().getName() for inst in logic
                            if re.match(r"(DFF|DHL|DLL|SDFL)", inst.getMaster().getName())
                            and re.sub(r"_[A-Z]+$", "", inst.getMaster().getName()) not in kept_families)
scan = sum(1 for inst in logic if inst.getMaster().getName().startswith("SDFH"))
check("scan flops", not plain and scan > 0, f"{scan} SDFH, others {dict(plain)}, kept out {kept}")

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

print(f"check_top_floorplan: {len(failures)} failed" if failures else "check_top_floorplan: all passed")
sys.exit(1 if failures else 0)
