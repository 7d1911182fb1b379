import os
import re
import sys

import odb

sys.path.insert(0, "flow")
from session import Session

run_dir = os.environ["RUN_DIR"]
session = Session()
session.read_database(f"{session.setting('base_dir')}/final.odb")
block = session.design.getBlock()
tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def microns(value):
    return value / dbu


# result ports in the base revision's order, bus bits ascending
def bit_order(bterm):
    match = re.match(r"(.*)\[(\d+)\]$", bterm.getName())
    return (match.group(1), int(match.group(2))) if match else (bterm.getName(), 0)


pins = []
for name in session.setting("eco_pins").split():
    group = sorted((bterm for bterm in block.getBTerms() if bit_order(bterm)[0] == name), key=bit_order)
    if not group:
        sys.exit(f"pins: no port {name}")
    pins += group

# the span of the named tiles; the group ends eco_pin_east_gap um short of its east end, nearest the result
# port registers at the east end of the spine
tiles = [block.findInst(name) for name in session.setting("eco_pin_tiles").split()]
if None in tiles:
    sys.exit(f"pins: tiles {session.setting('eco_pin_tiles')} not all found")
span = (min(tile.getBBox().xMin() for tile in tiles), max(tile.getBBox().xMax() for tile in tiles))
east_end = span[1] - int(round(session.number("eco_pin_east_gap") * dbu))

# m7 tracks: the chip owns those of index phase mod 3, the supply stacks stand on phase + 1
layer = tech.findLayer(session.setting("eco_pin_layer"))
tracks = list(block.findTrackGrid(layer).getGridX())
phase = int(session.setting("chip_track_phase"))
step = int(session.setting("eco_pin_pitch_tracks"))
if step % 3 != 0:
    sys.exit("pins: the pin pitch must be a multiple of three tracks")
own_phase = (phase + 2) % 3
last = max(index for index, x in enumerate(tracks) if x <= east_end and index % 3 == own_phase)
first = last - (len(pins) - 1) * step
if first < 0:
    sys.exit("pins: the pin group does not fit the track grid")
positions = [tracks[first + index * step] for index in range(len(pins))]
if positions[0] - layer.getWidth() < max(span[0], (die.xMin() + die.xMax()) // 2):
    sys.exit(f"pins: the group {microns(positions[0]):.3f} to {microns(positions[-1]):.3f} um leaves the tiles' span")

# each pin moves to its track at the north edge, one pin length deep
length = int(round(session.number("pin_length") * dbu))
half = layer.getWidth() // 2
for bterm, x in zip(pins, positions):
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, x - half, die.yMax() - length, x + half, die.yMax())
    bpin.setPlacementStatus("FIRM")
print(f"pins: {len(pins)} result pins on {layer.getName()} at the north edge, {microns(positions[0]):.3f} to"
      f" {microns(positions[-1]):.3f} um, {microns(step * layer.getPitchX()):.3f} um apart")

# the base revision's m7 blockage over the north row opens over the pin group, from a track beyond its first
# pin to a track beyond its last; the chip tracks keep their own full-height obstructions. With windows of
# three tracks round each pin the global router found no room on m7 there
north = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getOrient() == "MX"]
band = (min(box.yMin() for box in north), max(box.yMax() for box in north))
clearance = layer.getPitchX() + half + layer.getSpacing()
windows = [(positions[0] - clearance, positions[-1] + clearance)]
opened = 0
kept = 0
for obstruction in list(block.getObstructions()):
    box = obstruction.getBBox()
    if box.getTechLayer() != layer or box.yMin() < band[0] or box.yMax() > band[1]:
        continue
    cuts = [window for window in windows if window[0] < box.xMax() and window[1] > box.xMin()]
    if not cuts:
        continue
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    odb.dbObstruction_destroy(obstruction)
    left = x0
    for low, high in cuts:
        if low > left:
            odb.dbObstruction_create(block, layer, left, y0, low, y1)
            kept += 1
        left = max(left, high)
    if left < x1:
        odb.dbObstruction_create(block, layer, left, y0, x1, y1)
        kept += 1
    opened += 1
print(f"pins: m7 over the north row, {microns(band[0]):.3f} to {microns(band[1]):.3f} um, opened from"
      f" {microns(windows[0][0]):.3f} to {microns(windows[0][1]):.3f} um; {opened} obstructions cut into {kept}")

session.design.writeDb(f"{run_dir}/pins.odb")
