import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]

# UNIT COLOURS
groups = [
    (r"^u_link\d", "link ingress", 0x2f6fd0),
    (r"^u_(merge|history)", "merge and pulse history", 0xd03030),
    (r"^u_(compute|table)", "compute and table", 0x30a040),
    (r"^u_(fifo|counters)", "output FIFO and counters", 0xe08a00),
    (r"^u_(ring|registers|mbist)", "ring, registers, BIST", 0x8a40c0),
    (r".", "clock, repair and scan buffers", 0x909090),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
macro_layer = layout.layer(100, 0)
die_layer = layout.layer(101, 0)
group_layers = [layout.layer(index + 1, 0) for index in range(len(groups))]

with open(boxes_path) as boxes:
    for line in boxes:
        words = line.split()
        if words[0] == "die":
            x0, y0, x1, y1 = map(int, words[1:5])
            top.shapes(die_layer).insert(db.Box(x0, y0, x1, y1))
            continue
        kind, name = words[0], words[1]
        x0, y0, x1, y1 = map(int, words[2:6])
        if kind == "macro":
            top.shapes(macro_layer).insert(db.Box(x0, y0, x1, y1))
            continue
        for index, (pattern, _, _) in enumerate(groups):
            if re.match(pattern, name):
                top.shapes(group_layers[index]).insert(db.Box(x0, y0, x1, y1))
                break

# VIEW
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
styles = [(die_layer, 0x000000, 1), (macro_layer, 0x606060, 9)]
styles += [(group_layers[index], colour, 0) for index, (_, _, colour) in enumerate(groups)]
for layer_index, colour, pattern in styles:
    info = layout.get_info(layer_index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1200, 420)
