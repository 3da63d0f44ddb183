import re

import pya

colors = {
    "die": 0x808080,
    "row": 0xd8d8d8,
    "blockage": 0xffb0b0,
    "obstruction": 0xff6060,
    "cell": 0x4f81bd,
    "slvt": 0xc0504d,
    "flop": 0x9bbb59,
    "tap": 0xb0b0b0,
    "macro": 0x404040,
    "pin": 0xf79646,
    "supply": 0x8064a2,
    "overflow": 0xff00ff,
}
filled = {"cell", "slvt", "flop", "tap", "macro", "blockage", "pin", "overflow"}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("layout")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colors, 1)}

with open(shapes) as listing:
    for line in listing:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

# gcells that global routing left over capacity, if a report is given
if congestion:
    with open(congestion) as report:
        for line in report:
            if line.strip().startswith("bbox"):
                x0, y0, x1, y1 = (float(value) for value in re.findall(r"-?\d+\.\d+", line)[:4])
                top.shapes(layers["overflow"]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
for kind, color in colors.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colors).index(kind) + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0 if kind in filled else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(image, int(width), int(height))
