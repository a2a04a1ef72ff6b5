# Picture of the placed top: partitions, SRAMs, cells and pins
# Usage: klayout -zz -rd boxes=FILE.txt -rd out=FILE.png -r scripts/top_image.py
# The outlines come from scripts/top_image.tcl.

import pya

picture = pya.Layout()
sheet = picture.create_cell("psc_top")
kinds = {
    "die": (picture.layer(1, 0), "#000000", False),
    "cell": (picture.layer(2, 0), "#8c8c8c", True),
    "tap": (picture.layer(3, 0), "#c8c8c8", True),
    "partition": (picture.layer(4, 0), "#4a78c2", True),
    "sram": (picture.layer(5, 0), "#e08a2c", True),
    "pin": (picture.layer(6, 0), "#c0262d", True),
}

# Pins are drawn larger than they are, or they vanish at this scale.
with open(boxes) as stream:
    for line in stream:
        kind, *numbers = line.split()
        if kind == "dbu":
            picture.dbu = 1.0 / float(numbers[0])
            grow = int(0.6 * float(numbers[0]))
            continue
        box = pya.Box(*(int(number) for number in numbers))
        if kind == "pin":
            box = box.enlarged(grow, grow)
        sheet.shapes(kinds[kind][0]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture, False)
view.clear_layers()
for kind, (index, colour, filled) in kinds.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(index).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0 if filled else 1
    properties.width = 1
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out, 1800, 1500)
print(f"top_image: wrote {out}")
