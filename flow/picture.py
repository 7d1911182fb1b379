import pya

# klayout -zz -r flow/picture.py -rd def_file=X.def -rd lef_files="A.lef B.lef" -rd image=X.png
if not lef_files.split():
    raise RuntimeError("picture: no LEF files given")
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)

# the level's own pins, from the DEF's pin layers of the top cell alone (cells' pins lie in their own cells)
top = layout.top_cell()
pin_centres = []
for index in layout.layer_indexes():
    if layout.get_info(index).name.endswith(".PIN"):
        pin_centres += [shape.bbox().center() for shape in top.shapes(index).each()]
if not pin_centres:
    raise RuntimeError(f"picture: no pin shapes in {def_file}")

# macros and standard cells by their outlines
macros = layout.layer(201, 0)
cells = layout.layer(202, 0)
outline = layout.layer(pya.LayerInfo(200, 0, "OUTLINE"))
for instance in top.each_inst():
    child = instance.cell
    target = macros if child.bbox().width() > 10000 else cells
    for shape in child.shapes(outline).each():
        top.shapes(target).insert(shape.polygon.transformed(instance.cplx_trans))
top.flatten(-1, True)
layout.clear_layer(outline)

# the two highest supply strap layers, without the via landings
present = {layout.get_info(index).name for index in layout.layer_indexes()}
strap_names = [name for name in ("M9", "M8", "M6", "M5") if name in present]
straps = {}
for name, number in zip(strap_names[:2], (203, 204)):
    straps[name] = layout.layer(number, 0)
for index in list(layout.layer_indexes()):
    target = straps.get(layout.get_info(index).name)
    if target is None:
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if max(box.width(), box.height()) > 2000:
            top.shapes(target).insert(box)

# each pin as a square of 3 um, so that the pins along an edge show as a bar
pins = layout.layer(205, 0)
for centre in pin_centres:
    top.shapes(pins).insert(pya.Box(centre.x - 1500, centre.y - 1500, centre.x + 1500, centre.y + 1500))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# the list is painted from its end, so the straps go last to lie under the cells
styles = [
    ((205, 0), 0xc00000, 0xe02020, 0),
    ((201, 0), 0x303060, 0x8090c0, 0),
    ((202, 0), 0x206020, 0x60b060, 0),
    ((203, 0), 0xe0b0b0, 0xe0b0b0, 1),
    ((204, 0), 0xb0d0b0, 0xb0d0b0, 1),
]
for (layer, datatype), frame, fill, pattern in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
box = top.bbox()
view.save_image(image, 1650, max(400, round(1650 * box.height() / box.width())))
