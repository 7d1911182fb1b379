import pya

# klayout -zz -r flow/picture.py -rd def_file=X.def -rd lef_files="A.lef B.lef" -rd image=X.png
if not lef_files.split():
    raise SystemExit("picture: no LEF files given")
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(def_file, options)

# macros filled, standard cells as outlines, then power and pins
top = layout.top_cell()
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

# supply straps only, without the via landings
straps = {"M5": layout.layer(203, 0), "M6": layout.layer(204, 0)}
for index in list(layout.layer_indexes()):
    target = straps.get(layout.get_info(index).name)
    if target is None:
        continue
    for shape in top.shapes(index).each():
        box = shape.bbox()
        if max(box.width(), box.height()) > 2000:
            top.shapes(target).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

styles = {
    (201, 0): (0x303060, 0x8090c0, 0),
    (202, 0): (0x406040, 0xa0d0a0, 0),
    (203, 0): (0x20a020, 0x20a020, 0),
    (204, 0): (0xd04040, 0xd04040, 0),
}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    pins = info.name in ("M5.PIN", "M6.PIN")
    frame, fill, pattern = styles.get((info.layer, info.datatype), (0x000000, 0x000000, 0))
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    if (info.layer, info.datatype) in styles or (pins and info.name == "M5.PIN"):
        view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image, 1650, 1300)
