import pya

# layout from the DEF and the LEFs of its level
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_obstructions = True
options.lefdef_config.obstructions_suffix = ".OBS"
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.macro_resolution_mode = 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, "", True)
layout = view.cellview(0).layout()

# Cell outlines show the density, the M4 obstructions the SRAMs and the
# partitions, and the straps stay faint so that the cells show through.
styles = {
    "OUTLINE": (0x7da3d8, 0x7da3d8, 0),
    "M4.OBS": (0xe09040, 0xa05000, 0),
    "M4.PIN": (0xc03020, 0xc03020, 0),
    "M6": (0x808080, 0x808080, 9),
    "M7": (0xb060b0, 0xb060b0, 9),
}

# a routed layout shows its upper signal layers faintly over the cells
if globals().get("routed") == "1":
    styles.update({
        "M4": (0x70b0d0, 0x70b0d0, 9),
        "M5": (0xd090c0, 0xd090c0, 9),
    })
view.clear_layers()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name not in styles:
        continue
    fill, frame, pattern = styles[info.name]
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.name = info.name
    if info.name == "OUTLINE":
        # the die outline of the top cell would cover the whole picture
        node.lower_hier_level = 1
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(int(width) * box.height() / box.width())
view.save_image(out, int(width), height)
print("picture: %s, %d x %d pixels" % (out, int(width), height))
