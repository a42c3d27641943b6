import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
colours = {"core": 0x000000, "cell": 0xa8a8b8, "flop": 0x5070c0, "macro": 0xe07000,
           "blockage": 0x30b030, "band": 0x3050ff, "pin": 0xd00000}
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours)}
pins = []
with open(boxes) as lines:
    for line in lines:
        kind, x1, y1, x2, y2 = line.split()
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        if kind == "pin":
            box = box.enlarged(0.4, 0.4)
        if kind in layers:
            top.shapes(layers[kind]).insert(box)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind)}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = {"band": 5, "blockage": 9, "core": 1}.get(kind, 0)
    properties.transparent = kind in ("band", "blockage")
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 1150)
