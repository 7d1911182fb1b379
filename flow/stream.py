import pya

# klayout -zz -r flow/stream.py -rd tech_file=X.lyt -rd def_file=X.def -rd lef_files="A.lef B.lef"
#   -rd gds_files="A.gds B.gds" -rd design=NAME -rd empty_cells="fakeram_256x128 ..." -rd gds_file=X.gds
for name, value in (("def_file", def_file), ("lef_files", lef_files), ("gds_files", gds_files)):
    if not value.split():
        raise RuntimeError(f"stream: no {name} given")

# the platform's layer map from its technology file, the lefs by their full paths
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)

# cells keep only their name, and take their layout from the gds files
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# the design's tree alone, each cell as an instance
stream = pya.Layout()
stream.dbu = layout.dbu
top = stream.create_cell(design)
top.copy_tree(layout.cell(design))
allowed = set(empty_cells.split())
empty = sorted(cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name not in allowed)
if empty:
    raise RuntimeError(f"stream: cells without layout: {empty}")
orphans = sorted(cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0)
if orphans:
    raise RuntimeError(f"stream: cells outside the design: {orphans}")
# without the time stamps of the library and its cells the same layout gives the same file, so that a rebuilt
# level keeps the GDS that its recorded sign-off run judged
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
stream.write(gds_file, save)
print(f"stream: {gds_file}, {stream.cells()} cells")
