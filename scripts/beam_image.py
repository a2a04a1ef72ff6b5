# Picture of a placed block: one filled box a cell, coloured by kind
#
# klayout -z -nc -rx -r beam_image.py -rd boxes=BLOCK.boxes -rd out=BLOCK.png

import pya

colours = {
    "flop": 0x2f5fc8,
    "buffer": 0x2f9f3f,
    "logic": 0xe0902a,
    "tap": 0x909090,
    "outline": 0x000000,
}

picture = pya.Layout()
picture.dbu = 0.001
cell = picture.create_cell("block")
layers = {kind: picture.layer(index + 1, 0) for index, kind in enumerate(colours)}

with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        x_min, y_min, x_max, y_max = (float(value) for value in corners)
        cell.shapes(layers[kind]).insert(pya.DBox(x_min, y_min, x_max, y_max))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.clear_layers()
for index, (kind, colour) in enumerate(colours.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if kind == "outline" else 0
    properties.width = 2 if kind == "outline" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = cell.dbbox()
width = 2400
height = int(width * box.height() / box.width()) + 40
view.save_image(out, width, height)
print(f"beam_image: {out}, {width} x {height} pixels")
