import math
import os
import re
import sys

import odb

sys.path.insert(0, "flow")
from session import Session

run_dir = os.environ["RUN_DIR"]
session = Session()
design = session.design
session.read_netlist(f"{run_dir}/synth.v")
block = design.getBlock()
tech = design.getTech().getDB().getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def microns(value):
    return value / dbu


def snap_up(value, grid):
    return -(-value // grid) * grid


# tiles by row and column
block_masters = session.setting("block_views").split()[0::2]
tile_pattern = re.compile(session.setting("tile_pattern"))
tiles = {}
for inst in block.getInsts():
    if inst.getMaster().getName() not in block_masters:
        continue
    match = tile_pattern.fullmatch(inst.getName())
    if not match:
        sys.exit(f"floorplan: hardened block {inst.getName()} is not a tile")
    tiles[(match.group(1), int(match.group(2)))] = inst
expected = {(row, column) for row in "ns" for column in range(4)}
if set(tiles) != expected:
    sys.exit(f"floorplan: tiles found {sorted(tiles)}, expected four a row")
master = tiles[("s", 0)].getMaster()
tile_width = master.getWidth()
tile_height = master.getHeight()

# the tile's m6 supply straps, whose pitch the spine keeps so that one m8 lattice lands on both rows
strap_centres = sorted({(box.yMin() + box.yMax()) // 2 for mterm in master.getMTerms()
                        if mterm.getSigType() == "POWER" for mpin in mterm.getMPins()
                        for box in mpin.getGeometry() if box.getTechLayer().getName() == "M6"})
if len(strap_centres) < 2:
    sys.exit("floorplan: the tile has no M6 power straps")
strap_pitch = min(b - a for a, b in zip(strap_centres, strap_centres[1:]))
channel = to_dbu(session.number("channel_width"))
spine = round((tile_height + to_dbu(session.number("spine_height"))) / strap_pitch) * strap_pitch - tile_height

# the core inset by the margin on the site grid, its lower left corner also on the m5 pitch,
# and the tile columns on the m5 pitch, so that the tile pins stand on the top's m5 tracks
site_name = session.setting("site_name")
site = next(lib.findSite(site_name) for lib in block.getDataBase().getLibs() if lib.findSite(site_name))
m5_pitch = tech.findLayer("M5").getPitchX()
margin = to_dbu(session.number("die_margin"))
core_left = snap_up(margin, math.lcm(site.getWidth(), m5_pitch))
core_bottom = snap_up(margin, site.getHeight())
columns = [snap_up(core_left + column * (tile_width + channel), m5_pitch) for column in range(4)]
rows = {"s": core_bottom, "n": core_bottom + tile_height + spine}
core_width = snap_up(columns[3] + tile_width - core_left, site.getWidth())
core_height = snap_up(2 * tile_height + spine, site.getHeight())
die_width = core_width + 2 * core_left
die_height = core_height + 2 * core_bottom
session.tcl(
    f"initialize_floorplan -die_area {{0 0 {microns(die_width)} {microns(die_height)}}}"
    f" -core_area {{{microns(core_left)} {microns(core_bottom)} {microns(core_left + core_width)}"
    f" {microns(core_bottom + core_height)}}} -site {site_name}"
)
session.tcl("source $platform_dir/openRoad/make_tracks.tcl")

# south row R0 with its pin edge up, north row MX with its pin edge down, both facing the spine
for (row, column), inst in sorted(tiles.items()):
    inst.setOrient("R0" if row == "s" else "MX")
    inst.setLocation(columns[column], rows[row])
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print(f"tile {inst.getName()} {inst.getOrient()} at {microns(box.xMin()):.3f} {microns(box.yMin()):.3f}"
          f" to {microns(box.xMax()):.3f} {microns(box.yMax()):.3f}")
spine_bottom = rows["s"] + tile_height
spine_top = rows["n"]
print(f"die {microns(die_width):.3f} x {microns(die_height):.3f} um, spine {microns(spine):.3f} um,"
      f" channels {', '.join(f'{microns(b - a - tile_width):.3f}' for a, b in zip(columns, columns[1:]))} um")

# rows cut round the tiles, then taps and end caps
halo = to_dbu(session.number("macro_halo"))
session.tcl(
    f"tapcell -distance {session.setting('tap_distance')}"
    f" -tapcell_master $tap_master -endcap_master $tap_master"
    f" -halo_width_x {microns(halo)} -halo_width_y {microns(halo)}"
)


# pins, bus bits in order
def bit_order(bterm):
    match = re.match(r"(.*)\[(\d+)\]$", bterm.getName())
    return (match.group(1), int(match.group(2))) if match else (bterm.getName(), 0)


bterms = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}


def pin_group(names):
    ordered = []
    for name in names:
        group = sorted((bterm for bterm in bterms.values() if bit_order(bterm)[0] == name), key=bit_order)
        if not group:
            sys.exit(f"floorplan: no port {name}")
        ordered += group
    return ordered


pin_length = to_dbu(session.number("pin_length"))


def place_pins(pins, layer_name, side, centre, pitch_tracks):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    vertical = side == "south"
    offset = (grid.getGridX() if vertical else grid.getGridY())[0]
    pitch = (layer.getPitchX() if vertical else layer.getPitchY()) * pitch_tracks
    half_width = layer.getWidth() // 2
    first = centre - (len(pins) - 1) * pitch // 2
    first = offset + round((first - offset) / pitch) * pitch
    for index, bterm in enumerate(pins):
        position = first + index * pitch
        bpin = odb.dbBPin_create(bterm)
        if side == "south":
            odb.dbBox_create(bpin, layer, position - half_width, 0, position + half_width, pin_length)
        elif side == "west":
            odb.dbBox_create(bpin, layer, 0, position - half_width, pin_length, position + half_width)
        else:
            odb.dbBox_create(bpin, layer, die_width - pin_length, position - half_width, die_width, position + half_width)
        bpin.setPlacementStatus("FIRM")
    return first, first + (len(pins) - 1) * pitch


spine_middle = (spine_bottom + spine_top) // 2
west = pin_group(session.setting("west_pins").split())
east = pin_group(session.setting("east_pins").split())
west_span = place_pins(west, session.setting("side_pin_layer"), "west", spine_middle, 4)
east_span = place_pins(east, session.setting("side_pin_layer"), "east", spine_middle, 4)

# everything else enters at the mouth of the south row's middle channel, clocks at its centre
left, right = (int(column) for column in session.setting("south_channel").split())
mouth = (columns[left] + tile_width + columns[right]) // 2
south_names = sorted({bit_order(bterm)[0] for bterm in bterms.values()} - {bit_order(bterm)[0] for bterm in west + east})
clocks = [name for name in ("pclk", "clk") if name in south_names]
others = [name for name in south_names if name not in clocks]
south = pin_group(others[:len(others) // 2] + clocks + others[len(others) // 2:])
place_pins(south, session.setting("south_pin_layer"), "south", mouth, 2)
unplaced = sorted(name for name, bterm in bterms.items() if not list(bterm.getBPins()))
if unplaced:
    sys.exit(f"floorplan: ports without a pin place: {unplaced}")

# chip tracks: every third m7 track across the outline, blocked for this block's routing
track_layer = tech.findLayer(session.setting("chip_track_layer"))
track_grid = block.findTrackGrid(track_layer)
track_width = track_layer.getWidth()
phase = int(session.setting("chip_track_phase"))
chip_tracks = [x for index, x in enumerate(track_grid.getGridX()) if index % 3 == phase]
for x in chip_tracks:
    odb.dbObstruction_create(block, track_layer, x - track_width // 2, 0, x + track_width // 2, die_height)
print(f"chip tracks: {len(chip_tracks)} {track_layer.getName()} tracks blocked, the first at {microns(chip_tracks[0]):.3f} um")


# port registers, placed and fixed by script ahead of global placement, each as near its pin as the rows allow
core = block.getCoreArea()
row_height = site.getHeight()
site_width = site.getWidth()
rows_by_y = {}
row_orient = {}
for row in block.getRows():
    x, y = row.getOrigin()
    rows_by_y.setdefault(y, []).append([x, x + row.getSiteCount() * site_width])
    row_orient[y] = row.getOrient()
occupied = {y: [] for y in rows_by_y}
for inst in block.getInsts():
    if inst.isPlaced() and not inst.getMaster().isBlock():
        box = inst.getBBox()
        if box.yMin() in occupied:
            occupied[box.yMin()].append((box.xMin(), box.xMax()))


def free_spot(y, width, target_x):
    # the free position in row y nearest target_x, or None
    best = None
    for x0, x1 in rows_by_y[y]:
        edges = [x0] + sorted(end for start, end in occupied[y] if x0 <= start < x1)
        starts = sorted(start for start, end in occupied[y] if x0 <= start < x1) + [x1]
        for gap_start, gap_end in zip(edges, starts):
            if gap_end - gap_start < width:
                continue
            x = min(max(target_x - width // 2, gap_start), gap_end - width)
            x = gap_start + (x - gap_start) // site_width * site_width
            if best is None or abs(x + width // 2 - target_x) < abs(best + width // 2 - target_x):
                best = x
    return best


# each cell is given the width of the widest cell that can replace it, the scan flop for a flop,
# so that the scan swap and later resizing never push it into a fixed neighbour
family_width = {}
for library in block.getDataBase().getLibs():
    for master in library.getMasters():
        family = re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master.getName())
        family_width[family] = max(family_width.get(family, 0), master.getWidth())


def reserved_width(master):
    family = re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", master.getName())
    return family_width["SDFH" if family == "DFFHQN" else family]


def place_near(inst, target, area):
    width = reserved_width(inst.getMaster())
    best = None
    for y in rows_by_y:
        if not (area[1] <= y and y + row_height <= area[3]):
            continue
        x = free_spot(y, width, target[0])
        if x is None or x < area[0] or x + width > area[2]:
            continue
        cost = abs(x + width // 2 - target[0]) + abs(y + row_height // 2 - target[1])
        if best is None or cost < best[0]:
            best = (cost, x, y)
    if best is None:
        sys.exit(f"floorplan: no room for {inst.getName()}")
    _, x, y = best
    inst.setOrient(row_orient[y])
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    occupied[y].append((x, x + width))
    return best[0]


def by_name(patterns):
    expression = re.compile("|".join(f"(?:{pattern})" for pattern in patterns.split()))
    # the database escapes the brackets of bus bits in instance names
    found = [inst for inst in block.getInsts() if expression.fullmatch(inst.getName().replace("\\", ""))]
    if not found:
        sys.exit(f"floorplan: no instance matches {patterns}")
    return found


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return len(inputs) == 1 and not design.isSequential(inst.getMaster()) and not inst.getMaster().isBlock()


def pin_of(inst):
    # the pin that a register loads from or drives through buffers and inverters alone, if any
    for name, forward in (("D", False), ("QN", True)):
        iterm = inst.findITerm(name)
        net = iterm.getNet() if iterm else None
        for _ in range(8):
            if net is None:
                break
            bterms = list(net.getBTerms())
            if bterms and list(bterms[0].getBPins()):
                return bterms[0]
            if forward:
                nexts = [i.getInst() for i in net.getITerms() if i.isInputSignal() and single_input(i.getInst())]
                net = next(i for i in nexts[0].getITerms() if i.isOutputSignal()).getNet() if len(nexts) == 1 else None
            else:
                driver = net.getFirstOutput()
                net = None
                if driver is not None and single_input(driver.getInst()):
                    net = next(i for i in driver.getInst().getITerms() if i.isInputSignal()).getNet()
    return None


def pin_centre(bterm):
    box = next(iter(bterm.getBPins())).getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def place_group(title, members, area, default_target):
    # registers with a pin of their own first, in pin order, then the rest, clock gates last
    own = sorted((pin_centre(pin_of(inst)) if pin_of(inst) else None, inst.getName(), inst) for inst in members
                 if pin_of(inst) and not inst.getMaster().getName().startswith("ICG"))
    rest = [inst for inst in members if inst not in [entry[2] for entry in own]]
    costs = [place_near(inst, target, area) for target, _, inst in own]
    costs += [place_near(inst, default_target, area) for inst in rest]
    print(f"{title}: {len(members)} cells fixed, {len(own)} beside their own pin, farthest {microns(max(costs)):.1f} um"
          f" from its target")


reach = to_dbu(session.number("port_register_reach"))
for title, patterns, span, edge in (("key port registers", "key_registers", west_span, core.xMin()),
                                    ("result port registers", "result_registers", east_span, core.xMax())):
    area = (max(core.xMin(), edge - reach), span[0] - reach // 2, min(core.xMax(), edge + reach), span[1] + reach // 2)
    place_group(title, by_name(session.setting(patterns)), area, (edge, (span[0] + span[1]) // 2))

# the grant registers at the spine's centre, so that the grant reaches the banks at both ends alike; placed
# freely they sat 100 um west of it beside the queue, and bank 7's launch gate enable missed setup over 573 um
# of wire in top-route-3
spine_centre = ((core.xMin() + core.xMax()) // 2, (spine_bottom + spine_top) // 2)
place_group("grant registers", by_name(session.setting("grant_registers")),
            (spine_centre[0] - reach, spine_centre[1] - reach, spine_centre[0] + reach, spine_centre[1] + reach), spine_centre)

# the core reset synchroniser east of the grant registers: its output gates key0_ready, key1_ready and the
# result valid outputs, which have 649 and 712 ps after launch; beside the rst_n pin at the south edge it gave
# key1_ready 5.2 ps on the placement after the queue moved to the centre
reset_target = (spine_centre[0] + to_dbu(session.number("core_reset_offset")), spine_centre[1])
place_group("core reset synchroniser", by_name(session.setting("core_reset_registers")),
            (reset_target[0] - reach, reset_target[1] - reach, reset_target[0] + reach, reset_target[1] + reach), reset_target)

# the queue's entry storage beside the grant registers, as a block with a column for each entry and a row for
# each bit of the entry's fields, so that each bit's read select is local and its output starts at the spine's
# centre; placed freely the queue sat beside the key pins in the west, HPWL being the same wherever the read
# select lies between the banks, and slot1_entry to bank 6's request keys ran 585 um and missed setup by
# 28.5 ps after extraction in top-route-4
# the block is a setting: with it, top-route-5 and top-route-6 needed extra global route passes against overflow
# and their detailed route passes ran three times as long as top-route-4's, without it
if int(session.number("queue_block")):
    entries = int(session.number("queue_entries"))
    fields = session.setting("queue_fields").split()
    column_pitch = to_dbu(session.number("queue_column_pitch"))
    row_pitch = int(session.number("queue_row_pitch")) * row_height
    storage = {}
    for inst in by_name(" ".join(rf"u_queue\.{field}\[\d+\]_reg" for field in fields)):
        field, index = re.fullmatch(r"u_queue\.(\w+)\[(\d+)\]_reg", inst.getName().replace("\\", "")).groups()
        storage.setdefault(field, []).append((int(index), inst))
    slices = []
    for field in fields:
        bits, remainder = divmod(len(storage[field]), entries)
        if remainder:
            sys.exit(f"floorplan: queue field {field} has {len(storage[field])} registers, not a multiple of {entries}")
        for index, inst in sorted(storage[field], key=lambda item: item[0]):
            slices.append((field, index % bits, index // bits, inst))
    bit_rows = sorted({(fields.index(field), bit) for field, bit, _, _ in slices})
    block_width = entries * column_pitch
    block_height = len(bit_rows) * row_pitch
    if block_height > spine_top - spine_bottom - 2 * to_dbu(session.number("bank_band_height")):
        sys.exit(f"floorplan: the queue block ({microns(block_height):.1f} um) does not fit between the bank bands")
    block_x = spine_centre[0] - to_dbu(session.number("queue_offset")) - block_width
    block_y = spine_centre[1] - block_height // 2
    queue_area = (block_x - column_pitch, block_y - row_pitch, block_x + block_width + column_pitch, block_y + block_height + row_pitch)
    costs = []
    for field, bit, entry, inst in slices:
        target = (block_x + entry * column_pitch + column_pitch // 2,
                  block_y + bit_rows.index((fields.index(field), bit)) * row_pitch)
        costs.append(place_near(inst, target, queue_area))
    # each entry's clock gate at the middle of its column
    for entry, gate in enumerate(sorted(by_name(session.setting("queue_gates")), key=lambda inst: inst.getName())):
        index = int(re.search(r"\[(\d+)\]", gate.getName().replace("\\", "")).group(1))
        costs.append(place_near(gate, (block_x + index * column_pitch + column_pitch // 2, spine_centre[1]), queue_area))
    print(f"queue storage: {len(costs)} cells fixed in {microns(block_width):.1f} x {microns(block_height):.1f} um"
          f" west of the spine's centre, farthest {microns(max(costs)):.1f} um from its target")
else:
    print("queue storage: placed freely (queue_block 0)")


# launch and capture registers of each bank: the flops that drive or load its tile pins through buffers and inverters
def drivers(net, seen):
    found = []
    for iterm in net.getITerms() if net else []:
        inst = iterm.getInst()
        if not iterm.isOutputSignal() or inst.getId() in seen:
            continue
        seen.add(inst.getId())
        if design.isSequential(inst.getMaster()) and not inst.getMaster().isBlock():
            found.append(inst)
        elif single_input(inst):
            found += drivers(next(i for i in inst.getITerms() if i.isInputSignal()).getNet(), seen)
    return found


def loads(net, seen):
    found = []
    for iterm in net.getITerms() if net else []:
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getId() in seen:
            continue
        seen.add(inst.getId())
        if design.isSequential(inst.getMaster()) and not inst.getMaster().isBlock() and iterm.getMTerm().getName() == "D":
            found.append(inst)
        elif single_input(inst):
            found += loads(next(i for i in inst.getITerms() if i.isOutputSignal()).getNet(), seen)
    return found


band = to_dbu(session.number("bank_band_height"))
for (row, column), tile in sorted(tiles.items()):
    edge = spine_bottom if row == "s" else spine_top
    area = (core.xMin(), spine_bottom, core.xMax(), spine_bottom + band) if row == "s" else \
        (core.xMin(), spine_top - band, core.xMax(), spine_top)
    for bank in (0, 1):
        placed = []
        gates = {}
        for iterm in tile.getITerms():
            if not iterm.getMTerm().getName().startswith(f"bank{bank}_") or iterm.getNet() is None:
                continue
            found = drivers(iterm.getNet(), set()) if iterm.isInputSignal() else loads(iterm.getNet(), set())
            box = iterm.getBBox()
            for inst in found:
                if not inst.isPlaced():
                    placed.append(place_near(inst, ((box.xMin() + box.xMax()) // 2, edge), area))
                    gate = inst.findITerm("CLK").getNet().getFirstOutput()
                    if gate is not None and gate.getInst().getMaster().getName().startswith("ICG"):
                        gates.setdefault(gate.getInst().getId(), (gate.getInst(), []))[1].append(inst)
        if not placed:
            sys.exit(f"floorplan: no registers at {tile.getName()} bank {bank}")
        # each clock gate at the middle of the registers it drives
        for gate, members in gates.values():
            centre = sum(member.getBBox().xMin() for member in members) // len(members)
            placed.append(place_near(gate, (centre, edge), area))
        print(f"{tile.getName()} bank {bank}: {len(placed)} cells fixed, farthest {microns(max(placed)):.1f} um from its tile pin")

# figures
core_area = core.dx() * core.dy()
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock())
row_area = sum(row.getSiteCount() * site.getWidth() * row_height for row in block.getRows())
print(f"core {microns(core.dx()):.3f} x {microns(core.dy()):.3f} um, rows {row_area / dbu ** 2:.0f} um2")
print(f"utilisation {100 * (macro_area + cell_area) / core_area:.1f}% of the core, cells {100 * cell_area / row_area:.1f}% of the rows"
      f" (tiles {macro_area / dbu ** 2:.0f} um2, cells and taps {cell_area / dbu ** 2:.0f} um2)")

design.writeDb(f"{run_dir}/floorplan.odb")
