import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_routing_blockages = True

view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# cells by threshold voltage, macros, blockages and pins
styles = [
    ("OUTLINE", 0xb0b0b0, 1, 0x000000),
    ("LVTN.OBS", 0x4f81bd, 2, None),
    ("RVTN.OBS", 0x9bbb59, 2, None),
    ("SLVTN.OBS", 0xc0504d, 2, None),
    ("M4.OBS", 0x7f7f7f, 0, 0x404040),
    ("PLACEMENT_BLK", 0xf79646, 5, 0xf79646),
    ("M4.PIN", 0x000000, 0, 0x000000),
]
layout = view.active_cellview().layout()
for name, colour, dither, frame in styles:
    for index in layout.layer_indexes():
        if layout.get_info(index).name != name:
            continue
        node = pya.LayerPropertiesNode()
        info = layout.get_info(index)
        node.source = "%d/%d@1" % (info.layer, info.datatype)
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image, int(width), int(width) * 2 // 3)
