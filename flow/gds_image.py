import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

# Routing layers M2 to M7 in solid colours, lowest first, so that the upper
# layers and the empty reserved M7 bands read over the cells.
colours = {20: 0xd8d8d8, 30: 0x9ec5e8, 40: 0x7cc47c, 50: 0xf0b060, 60: 0xe06060, 70: 0x3050a0}
for layer, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, 1150)
