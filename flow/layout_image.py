import math
import pya

# style: cells (default), wires (signal routing over the cells, supply left
# out) or spares (the layout dimmed, spare groups from a marks file on top)
style = globals().get("style", "cells")

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_placement_blockages = True
options.lefdef_config.produce_routing_blockages = True
if style == "wires":
    options.lefdef_config.produce_special_routing = False
# nets named in a file (one a line) are drawn over the rest
if "nets" in globals():
    options.lefdef_config.net_property_name = 1

view = pya.LayoutView()
view.load_layout(def_file, options, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
layout = view.active_cellview().layout()
top = view.active_cellview().cell
die = top.dbbox()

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
if style == "wires":
    styles = [
        ("OUTLINE", 0xffffff, 1, 0x808080),
        ("LVTN.OBS", 0xdce6f2, 0, 0xa0b4d0),
        ("RVTN.OBS", 0xe6eed8, 0, 0xb0c890),
        ("SLVTN.OBS", 0xf2dcdb, 0, 0xd09090),
        ("M1", 0x7f7f7f, 1, None),
        ("M2", 0x4f81bd, 1, None),
        ("M3", 0x9bbb59, 1, None),
        ("M4", 0xc0504d, 1, None),
        ("M5", 0x8064a2, 1, None),
        ("M6", 0xf79646, 1, None),
        ("M7", 0x4bacc6, 1, None),
    ]

if "nets" in globals():
    wanted = {line.strip().replace("\\", "") for line in open(nets) if line.strip()}
    marked = layout.layer(pya.LayerInfo(1005, 0, "NETS"))
    for index in layout.layer_indexes():
        if layout.get_info(index).name not in ("M2", "M3", "M4", "M5", "M6", "M7"):
            continue
        for shape in top.shapes(index).each():
            name = shape.property(1)
            if name is not None and str(name).replace("\\", "") in wanted:
                top.shapes(marked).insert(shape)
    styles.append(("NETS", 0x000000, 0, 0x000000))

# Spare cells and the reach of each group, in um. Groups are a few um wide, so
# each gets a frame that shows at full size.
if style == "spares":
    groups = {}
    for line in open(marks):
        name, *box = line.split()
        groups.setdefault(name, []).append([float(value) for value in box[:4]] + box[4:])
    cells = layout.layer(pya.LayerInfo(1001, 0, "SPARE_CELLS"))
    used = layout.layer(pya.LayerInfo(1004, 0, "SPARE_USED"))
    frames = layout.layer(pya.LayerInfo(1002, 0, "SPARE_GROUPS"))
    reach = layout.layer(pya.LayerInfo(1003, 0, "SPARE_REACH"))
    radius = float(limit)
    for boxes in groups.values():
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        for box in boxes:
            top.shapes(used if box[4:] == ["used"] else cells).insert(pya.DBox(*box[:4]))
        top.shapes(frames).insert(pya.DBox(x0 - 2, y0 - 2, x1 + 2, y1 + 2))
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        points = [pya.DPoint(cx + radius * math.cos(step * math.pi / 90), cy + radius * math.sin(step * math.pi / 90))
                  for step in range(180)]
        top.shapes(reach).insert(pya.DPath(points + points[:1], 0.15))
    styles = [
        ("OUTLINE", 0xc8c8c8, 1, 0x909090),
        ("LVTN.OBS", 0xe4e4e4, 0, None),
        ("RVTN.OBS", 0xe4e4e4, 0, None),
        ("SLVTN.OBS", 0xe4e4e4, 0, None),
        ("M4.OBS", 0xc0c8d4, 0, 0x8090a8),
        ("PLACEMENT_BLK", 0xf6d6b8, 5, 0xe0a070),
        ("SPARE_REACH", 0x9dc3e6, 1, 0x9dc3e6),
        ("SPARE_GROUPS", 0xffffff, 1, 0xc00000),
        ("SPARE_CELLS", 0xe00000, 0, 0xe00000),
        ("SPARE_USED", 0x00a000, 0, 0x006000),
    ]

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
        node.width = 2 if name in ("SPARE_GROUPS", "SPARE_CELLS", "SPARE_USED", "NETS") else 1
        node.transparent = name == "SPARE_REACH"
        view.insert_layer(view.end_layers(), node)

# the reach circles run past the die, which sets the frame; a window in um
# ("x0 y0 x1 y1") shows part of the layout at a readable scale
view.max_hier()
if "window" in globals():
    view.zoom_box(pya.DBox(*[float(value) for value in window.split()]))
elif style == "spares":
    view.zoom_box(die.enlarged(pya.DVector(2, 2)))
else:
    view.zoom_fit()
view.save_image(image, int(width), int(width) * 2 // 3)
