import re

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")

# STYLES
styles = {
    "cells": (0xececec, 0),
    "fakeram7_64x256": (0xf0a860, 0),
    "fakeram7_64x28": (0xf4d878, 0),
    "fakeram7_256x32": (0xb8a4dc, 0),
    "channel": (0x208020, 9),
    "band": (0x2040d0, 5),
    "die": (0x808080, 1),
    "core": (0x000000, 1),
    "tp": (0xd62728, 0),
    "db": (0x8c564b, 0),
    "ms": (0x1f77b4, 0),
    "control": (0x9467bd, 0),
    "scan": (0xe377c2, 0),
    "clock": (0x000000, 0),
    "other": (0x909090, 0),
    "text": (0x000000, 0),
}
legend = [
    ("fakeram7_64x256", "fill buffer (FB) 64x256"),
    ("fakeram7_64x28", "waiter (W) 64x28"),
    ("fakeram7_256x32", "filter bank (F gen bank) 256x32"),
    ("cells", "standard cells"),
    ("channel", "pin channel, soft blockage"),
    ("band", "M7 band reserved for the top"),
    ("tp", "tp_ tag pipeline pins"),
    ("db", "db_ data bank pins"),
    ("ms", "ms_ mesh stop pins"),
    ("control", "axi_ and thr_ pins"),
    ("scan", "scan_ pins"),
    ("clock", "clocks and resets"),
]
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(styles)}

# BOXES
outline = {}
macros = []
channels = []
bands = []
ports = []
with open(boxes) as lines:
    for line in lines:
        kind, x1, y1, x2, y2 = line.split()
        box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
        if kind in ("die", "core"):
            outline[kind] = box
        elif kind.startswith("macro:"):
            _, master, name = kind.split(":", 2)
            macros.append((master, name, box))
        elif kind == "blockage":
            channels.append(box)
        elif kind == "band":
            bands.append(box)
        elif kind.startswith("port:"):
            ports.append((kind[5:], box))
die = outline["die"]
core = outline["core"]


def text(string, x, y, height):
    region = pya.TextGenerator.default_generator().text(string, layout.dbu, height)
    top.shapes(layers["text"]).insert(region.moved(pya.Point(round(x / layout.dbu), round(y / layout.dbu))))


def text_width(string, height):
    return pya.TextGenerator.default_generator().text(string, layout.dbu, height).bbox().width() * layout.dbu


# FLOORPLAN
top.shapes(layers["die"]).insert(die)
top.shapes(layers["core"]).insert(core)
cells = pya.Region(core.to_itype(layout.dbu))
for master, name, box in macros:
    cells -= pya.Region(box.to_itype(layout.dbu))
top.shapes(layers["cells"]).insert(cells)
for box in channels:
    top.shapes(layers["channel"]).insert(box)
for box in bands:
    top.shapes(layers["band"]).insert(box)

# MACROS
for master, name, box in macros:
    top.shapes(layers.get(master, layers["other"])).insert(box)
    generation_bank = re.search(r"g_gen\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]", name)
    bank = re.search(r"g_bank\\?\[(\d+)\\?\]", name)
    half = re.search(r"line_(high|low)", name)
    if half:
        label = f"FB {half.group(1)}"
    elif generation_bank:
        label = f"F{generation_bank.group(1)}{generation_bank.group(2)}"
    elif bank:
        label = f"W{bank.group(1)}"
    else:
        label = master.replace("fakeram7_", "")
    height = min(4.0, 0.6 * box.height(), 4.0 * 0.8 * box.width() / text_width(label, 4.0))
    text(label, box.center().x - text_width(label, height) / 2, box.center().y - height / 2, height)

# PINS
# Each pin is drawn as a tick outside the die edge, so that the sides and
# the order of the interfaces can be read at this scale.
tick = 3.0
for name, box in ports:
    if name.startswith("tp_"):
        kind = "tp"
    elif name.startswith("db_"):
        kind = "db"
    elif name.startswith("ms_"):
        kind = "ms"
    elif name.startswith(("axi_", "thr_")):
        kind = "control"
    elif name.startswith("scan_"):
        kind = "scan"
    elif name in ("clk", "ctl_clk", "rst_n", "ctl_rst_n"):
        kind = "clock"
    else:
        kind = "other"
    length = 2 * tick if kind == "clock" else tick
    half_width = 0.6 if kind == "clock" else 0.15
    x, y = box.center().x, box.center().y
    if box.left <= die.left:
        marker = pya.DBox(die.left - length, y - half_width, die.left, y + half_width)
    elif box.right >= die.right:
        marker = pya.DBox(die.right, y - half_width, die.right + length, y + half_width)
    elif box.bottom <= die.bottom:
        marker = pya.DBox(x - half_width, die.bottom - length, x + half_width, die.bottom)
    else:
        marker = pya.DBox(x - half_width, die.top, x + half_width, die.top + length)
    top.shapes(layers[kind]).insert(marker)

# LEGEND
size = 3.6
left = die.right + 4 * tick
y = die.top - size
for kind, description in legend:
    top.shapes(layers[kind]).insert(pya.DBox(left, y, left + size, y + size))
    top.shapes(layers["core"]).insert(pya.DBox(left, y, left + size, y + size))
    text(description, left + 1.6 * size, y, size)
    y -= 2 * size
y -= size
text(f"die {die.width():.2f} x {die.height():.2f} um", left, y, size)

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (kind, (colour, pattern)) in enumerate(styles.items()):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index}/0"
    properties.fill_color = colour
    properties.frame_color = 0x000000 if kind.startswith("fakeram") else colour
    properties.dither_pattern = pattern
    properties.transparent = kind in ("channel", "band")
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
extent = top.dbbox().enlarged(3.0, 3.0)
width = round(760 * extent.width() / extent.height())
view.zoom_box(extent)
view.save_image_with_options(image, width, 760, 0, 3, 0, extent, False)
