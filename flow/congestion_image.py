import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")

# LAYERS
# Routing usage by gcell in four bands, then the outlines drawn over it.
usage_bands = [(50.0, 0xe8ece0), (80.0, 0xf0d860), (100.0, 0xf08030), (float("inf"), 0xc00000)]
outlines = {"core": 0x000000, "macro": 0x606060, "blockage": 0x30b030, "band": 0x3050ff, "pin": 0xd00000}
kinds = [f"usage{index}" for index in range(len(usage_bands))] + list(outlines)
colours = dict(zip(kinds, [colour for _, colour in usage_bands] + list(outlines.values())))
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(kinds)}

with open(heatmap) as lines:
    next(lines)
    for line in lines:
        x1, y1, x2, y2, value = (float(field) for field in line.split(","))
        band = next(index for index, (limit, _) in enumerate(usage_bands) if value < limit)
        top.shapes(layers[f"usage{band}"]).insert(pya.DBox(x1, y1, x2, y2))

with open(boxes) as lines:
    for line in lines:
        kind, x1, y1, x2, y2 = line.split()
        if kind in outlines:
            top.shapes(layers[kind]).insert(pya.DBox(float(x1), float(y1), float(x2), float(y2)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind in kinds:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind)}/0"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0 if kind.startswith("usage") or kind == "pin" else 1
    properties.transparent = kind in ("band", "blockage")
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 1150)
