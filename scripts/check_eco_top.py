import argparse
import bisect
import math
import os
import re
import subprocess
import sys

import odb

parser = argparse.ArgumentParser(description="the eco revision of the top against its base database")
parser.add_argument("--self-test", action="store_true", help="damage the revision's database in memory and expect each check to fail")
arguments = parser.parse_args()


def settings(config, names):
    script = f"source flow/platform.tcl\nsource {config}\n" + "".join(f'puts "{name}=[set {name}]"\n' for name in names)
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    return dict(line.split("=", 1) for line in output.splitlines())


# run under openroad -python, the two databases and the revision's settings from the environment
base_path = os.environ.get("CHECK_BASE", "")
eco_path = os.environ.get("CHECK_DATABASE", "")
config = os.environ.get("LEVEL_CONFIG", "")
if not all(os.path.isfile(path) for path in (base_path, eco_path, config)):
    sys.exit(f"check_eco_top: missing input: base '{base_path}', revision '{eco_path}', settings '{config}'")
flow = settings(config, ["eco_pins", "eco_pin_tiles", "eco_pin_layer", "eco_change_limit", "chip_track_layer", "chip_track_phase"])


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


# cells of the top: everything placed but fill and taps, the tiles included
physical = ("FILLER", "TAPCELL", "DECAP")
registers = re.compile(r"(SDF|DFF|DHL|DLL|ICG)")


def cells(block):
    return {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient())
            for inst in block.getInsts() if not inst.getMaster().getName().startswith(physical)}


def changed_share(base, block):
    before, after = cells(base), cells(block)
    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    resized = {name for name in before.keys() & after.keys() if before[name][0] != after[name][0]}
    moved = {name for name in before.keys() & after.keys() if before[name][1:] != after[name][1:]}
    changed = added | removed | resized | moved
    share = 100 * len(changed) / len(before)
    limit = float(flow["eco_change_limit"])
    new_registers = sorted(name for name in added if registers.match(after[name][0]))
    tiles = [name for name in changed if block.findInst(name) and block.findInst(name).getMaster().isBlock()]
    passed = share <= limit and not new_registers and not tiles
    return passed, (f"{len(changed)} of {len(before)} cells ({share:.2f}%, at most {limit:g}%): {len(added)} added,"
                    f" {len(removed)} removed, {len(resized)} resized, {len(moved)} moved; registers added {new_registers[:3]},"
                    f" tiles changed {tiles[:3]}")


# result pins: every bit on the north edge, in the east half and over the named tiles, west to east in port order
def bit_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def result_pins(base, block):
    die = block.getDieArea()
    tiles = [block.findInst(name) for name in flow["eco_pin_tiles"].split()]
    if None in tiles:
        return False, f"tiles {flow['eco_pin_tiles']} not all found"
    span = (max(min(tile.getBBox().xMin() for tile in tiles), (die.xMin() + die.xMax()) // 2),
            max(tile.getBBox().xMax() for tile in tiles))
    order = flow["eco_pins"].split()
    ports = sorted((bterm for bterm in block.getBTerms() if bit_order(bterm.getName())[0] in order),
                   key=lambda bterm: (order.index(bit_order(bterm.getName())[0]), bit_order(bterm.getName())[1]))
    wrong = []
    centres = []
    for bterm in ports:
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            wrong.append(f"{bterm.getName()} with {len(boxes)} shapes")
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) // 2
        centres.append(x)
        if box.yMax() != die.yMax() or box.getTechLayer().getName() != flow["eco_pin_layer"] or not span[0] <= box.xMin() <= box.xMax() <= span[1]:
            wrong.append(f"{bterm.getName()} {box.getTechLayer().getName()} at {x / dbu:.3f} {box.yMax() / dbu:.3f}")
    ordered = all(a < b for a, b in zip(centres, centres[1:]))
    passed = bool(ports) and not wrong and ordered
    return passed, (f"{len(ports)} pins on {flow['eco_pin_layer']} at the north edge between {span[0] / dbu:.3f} and {span[1] / dbu:.3f} um,"
                    f" {'in' if ordered else 'out of'} port order; {len(wrong)} misplaced {wrong[:3]}")


# chip tracks: every third m7 track blocked over the whole outline, and no shape of this block on one
def chip_tracks(block):
    layer = block.getDataBase().getTech().findLayer(flow["chip_track_layer"])
    grid = block.findTrackGrid(layer)
    tracks = list(grid.getGridX()) if grid else []
    phase = int(flow["chip_track_phase"])
    return layer, [x for index, x in enumerate(tracks) if index % 3 == phase], len(tracks)


def tracks_blocked(base, block):
    layer, chip, count = chip_tracks(block)
    die = block.getDieArea()
    half = layer.getWidth() // 2
    blocked = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == layer and box.yMin() <= die.yMin() and box.yMax() >= die.yMax():
            blocked.update(x for x in chip if box.xMin() <= x - half and x + half <= box.xMax())
    open_tracks = [x for x in chip if x not in blocked]
    return bool(chip) and not open_tracks, (f"{len(chip)} of {count} {layer.getName()} tracks, {len(open_tracks)} without an"
                                            f" obstruction over the die{' at ' + str(open_tracks[0] / dbu) if open_tracks else ''}")


def tracks_free(base, block):
    layer, chip, count = chip_tracks(block)
    half = layer.getWidth() // 2

    def on_track(x0, x1):
        index = bisect.bisect_left(chip, x0 - half + 1)
        return index < len(chip) and chip[index] < x1 + half

    found = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                shapes = [(box.getTechLayer(), box.xMin(), box.xMax())]
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, _ = box.getViaXY()
                    shapes = [(shape.getTechLayer(), x + shape.xMin(), x + shape.xMax()) for shape in via.getBoxes()]
                found += [f"{net.getName()} at {x0 / dbu:.3f}" for shape_layer, x0, x1 in shapes if shape_layer == layer and on_track(x0, x1)]
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                spans = [(shape.getTechLayer(), shape.xMin(), shape.xMax())] if not shape.isVia() else []
                via = shape.getTechVia() or shape.getVia() if shape.isVia() else None
                if via is not None:
                    x = shape.xMin() - via.getBBox().xMin()
                    spans = [(box.getTechLayer(), x + box.xMin(), x + box.xMax()) for box in via.getBoxes()]
                found += [f"{net.getName()} at {x0 / dbu:.3f}" for shape_layer, x0, x1 in spans
                          if shape_layer == layer and on_track(x0, x1)]
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            found += [f"pin {bterm.getName()}" for box in bpin.getBoxes() if box.getTechLayer() == layer and on_track(box.xMin(), box.xMax())]
    return not found, f"{len(found)} shapes of this block on a chip track {found[:3]}"


checks = [("changed cells", changed_share), ("result pins", result_pins),
          ("chip tracks blocked", tracks_blocked), ("chip tracks free", tracks_free)]
base = read(base_path)
block = read(eco_path)
dbu = block.getDbUnitsPerMicron()

if not arguments.self_test:
    failures = []
    for name, function in checks:
        passed, figure = function(base, block)
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
        if not passed:
            failures.append(name)
    print(f"check_eco_top: {len(failures)} failed" if failures else "check_eco_top: all passed")
    sys.exit(1 if failures else 0)


# self-test: each damage below must turn its own check to FAIL
def move_cells(block):
    unchanged = [inst for inst in block.getInsts() if not inst.getMaster().getName().startswith(physical)
                 and not inst.getMaster().isBlock() and base.findInst(inst.getName())
                 and base.findInst(inst.getName()).getLocation() == inst.getLocation()]
    count = math.ceil(len(unchanged) * float(flow["eco_change_limit"]) / 100) + 1
    for inst in unchanged[:count]:
        x, y = inst.getLocation()
        inst.setLocation(x + block.getRows()[0].getSite().getWidth(), y)
    return f"{count} more cells moved by one site"


def pin_west(block):
    bterm = next(bterm for bterm in block.getBTerms() if bit_order(bterm.getName())[0] in flow["eco_pins"].split())
    bpin = next(iter(bterm.getBPins()))
    box = next(iter(bpin.getBoxes()))
    layer, y0, y1, width = box.getTechLayer(), box.yMin(), box.yMax(), box.xMax() - box.xMin()
    odb.dbBPin_destroy(bpin)
    odb.dbBox_create(odb.dbBPin_create(bterm), layer, 10 * dbu, y0, 10 * dbu + width, y1)
    return f"{bterm.getName()} moved to 10 um on the north edge"


def track_opened(block):
    layer, chip, _ = chip_tracks(block)
    die = block.getDieArea()
    obstruction = next(one for one in block.getObstructions() if one.getBBox().getTechLayer() == layer
                       and one.getBBox().yMin() <= die.yMin() and one.getBBox().yMax() >= die.yMax()
                       and one.getBBox().xMin() < chip[len(chip) // 2] < one.getBBox().xMax())
    odb.dbObstruction_destroy(obstruction)
    return f"the obstruction on the chip track at {chip[len(chip) // 2] / dbu:.3f} um removed"


def track_used(block):
    layer, chip, _ = chip_tracks(block)
    x = chip[len(chip) // 2]
    swire = odb.dbSWire_create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox_create(swire, layer, x - layer.getWidth() // 2, 100 * dbu, x + layer.getWidth() // 2, 101 * dbu, "STRIPE")
    return f"a VDD shape on the chip track at {x / dbu:.3f} um"


failures = []
for (name, function), damage in zip(checks, (move_cells, pin_west, track_opened, track_used)):
    what = damage(block)
    passed, figure = function(base, block)
    print(f"{'FAIL' if passed else 'PASS'}  self-test {name}: {what}; the check said {'PASS' if passed else 'FAIL'}: {figure}")
    if passed:
        failures.append(name)
print(f"check_eco_top self-test: {len(failures)} checks passed a damaged database" if failures else "check_eco_top self-test: every check failed on its damage")
sys.exit(1 if failures else 0)
