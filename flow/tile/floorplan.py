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


def snap(value, grid):
    return round(value / grid) * grid


# die and core
die_width = session.number("die_width")
die_height = session.number("die_height")
margin_x = session.number("core_margin_x")
margin_y = session.number("core_margin_y")
site_name = session.setting("site_name")
site = next(lib.findSite(site_name) for lib in block.getDataBase().getLibs() if lib.findSite(site_name))
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu
core_left = margin_x
core_bottom = margin_y
core_right = core_left + int((die_width - 2 * margin_x) / site_width) * site_width
core_top = core_bottom + int((die_height - 2 * margin_y) / row_height) * row_height
session.tcl(
    f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}}"
    f" -core_area {{{core_left} {core_bottom} {core_right:.3f} {core_top:.3f}}}"
    f" -site {site_name}"
)
session.tcl("source $platform_dir/openRoad/make_tracks.tcl")

# srams by bank and word
bank_pattern = re.compile(session.setting("bank_pattern"))
key_pattern = re.compile(session.setting("key_pattern"))
result_pattern = re.compile(session.setting("result_pattern"))
srams = {}
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    bank = bank_pattern.search(name)
    word = (key_pattern if master == "fakeram_256x128" else result_pattern).search(name)
    if not bank or not word:
        sys.exit(f"floorplan: no bank or word index in SRAM instance {name}")
    kind = "key" if master == "fakeram_256x128" else "result"
    srams[(int(bank.group(1)), kind, int(word.group(1)))] = inst
expected = {(bank, kind, word) for bank in (0, 1) for kind in ("key", "result") for word in (0, 1)}
if set(srams) != expected:
    sys.exit(f"floorplan: SRAMs found {sorted(srams)}, expected the eight of two banks")

# one row of six columns along the south edge, bank 1 the mirror image of bank 0:
# key 0 | channel | key 1, result pair | channel | result pair, key 1 | channel | key 0
# every pin edge (west in R0) faces a channel, and the outer columns sit on the core edge
sram_width = srams[(0, "key", 0)].getMaster().getWidth() / dbu
channel = ((core_right - core_left) - 6 * sram_width) / 3
column_x = [core_left]
column_x.append(snap(core_left + sram_width + channel, site_width))
column_x.append(column_x[1] + sram_width)
column_x.append(snap(column_x[2] + sram_width + channel, site_width))
column_x.append(column_x[3] + sram_width)
column_x.append(core_right - sram_width)
columns = [
    ((0, "key", 0), "MY"),
    ((0, "key", 1), "R0"),
    ((0, "result", None), "MY"),
    ((1, "result", None), "R0"),
    ((1, "key", 1), "MY"),
    ((1, "key", 0), "R0"),
]
stack_gap = session.number("sram_stack_gap")
for x, ((bank, kind, word), orient) in zip(column_x, columns):
    words = [word] if word is not None else [0, 1]
    y = core_bottom
    for index in words:
        inst = srams[(bank, kind, index)]
        inst.setOrient(orient)
        inst.setLocation(to_dbu(x), to_dbu(y))
        inst.setPlacementStatus("FIRM")
        y += inst.getMaster().getHeight() / dbu + stack_gap
        box = inst.getBBox()
        print(f"macro {inst.getName()} {orient} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}"
              f" to {box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f}")

# rows cut round the macros, then taps and end caps
halo = session.number("macro_halo")
session.tcl(
    f"tapcell -distance {session.setting('tap_distance')}"
    f" -tapcell_master $tap_master -endcap_master $tap_master"
    f" -halo_width_x {halo} -halo_width_y {halo}"
)

# signal pins on the north edge: bank 0 west of the centre, bank 1 east of it, clk at the centre
pin_layer = tech.findLayer(session.setting("pin_layer"))
pin_pitch = pin_layer.getPitchX() / dbu
track_offset = block.findTrackGrid(pin_layer).getGridX()[0] / dbu
pin_width = pin_layer.getWidth() / dbu
pin_length = session.number("pin_length")


def bit_order(bterm):
    match = re.match(r"(.*)\[(\d+)\]$", bterm.getName())
    return (match.group(1), int(match.group(2))) if match else (bterm.getName(), 0)


request_fields = ["req_valid", "req_op", "req_slot", "req_bucket", "req_inject", "req_key", "req_result"]
response_fields = ["rsp_hit", "rsp_slot", "rsp_valid", "rsp_bad", "rsp_ce", "rsp_ue", "rsp_key", "rsp_result"]
bterms = {bterm.getName(): bterm for bterm in block.getBTerms()}


def bank_pins(bank):
    ordered = []
    for field in request_fields + response_fields:
        group = [bterm for bterm in bterms.values() if bit_order(bterm)[0] == f"bank{bank}_{field}"]
        ordered += sorted(group, key=bit_order)
    ordered.append(bterms[f"busy[{bank}]"])
    return ordered


centre = die_width / 2
centre_group = ["scan_in[0]", "scan_out[0]", "scan_in[1]", "scan_out[1]", "rst_n",
                "clk", "scan_en", "scan_in[2]", "scan_out[2]", "scan_in[3]", "scan_out[3]"]
centre_pitch = 4 * pin_pitch
clock_index = centre_group.index("clk")
placements = []
for index, name in enumerate(centre_group):
    placements.append((bterms[name], centre + (index - clock_index) * centre_pitch))

# each bank's pins spread over its half, ordered outward from the centre group
edge_margin = 2.0
inner_edge = len(centre_group) * centre_pitch
for bank, direction in ((0, -1), (1, 1)):
    pins = bank_pins(bank)
    span = centre - inner_edge - edge_margin
    pitch = int(span / len(pins) / pin_pitch) * pin_pitch
    for index, bterm in enumerate(pins):
        placements.append((bterm, centre + direction * (inner_edge + index * pitch)))

placed = set()
for bterm, x in placements:
    x = track_offset + round((x - track_offset) / pin_pitch) * pin_pitch
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, pin_layer, to_dbu(x - pin_width / 2), to_dbu(die_height - pin_length),
                     to_dbu(x + pin_width / 2), to_dbu(die_height))
    bpin.setPlacementStatus("FIRM")
    placed.add(bterm.getName())
missing = sorted(set(bterms) - placed)
if missing:
    sys.exit(f"floorplan: ports without a pin place: {missing}")

# figures
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu ** 2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock()) / dbu ** 2
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock()) / dbu ** 2
print(f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, channels {channel:.3f} um")
print(f"utilisation {100 * (macro_area + cell_area) / core_area:.1f}% "
      f"(macros {macro_area:.0f} um2, cells and taps {cell_area:.0f} um2, core {core_area:.0f} um2)")

design.writeDb(f"{run_dir}/floorplan.odb")
