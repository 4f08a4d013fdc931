# =============================================================================
# picture.py : placement picture rendered by KLayout
# =============================================================================
# Run: klayout -zz -r flow/scripts/picture.py -rd shapes=FILE -rd image=FILE.png

import pya

COLORS = {
    "die":      0x181818,
    "cell":     0x707070,
    "register": 0xd0d0d0,
    "x":        0xe04040,
    "y":        0x40c040,
    "s":        0xe0c020,
    "z":        0x4080f0,
    "w":        0xc050e0,
    "north":    0x40d0d0,
    "sram":     0x3050a0,
    "block":    0x3a3a3a,
    "overflow": 0xff2000,
}

PALETTE = [0xe04040, 0x40c040, 0xe0c020, 0x4080f0, 0xc050e0, 0x40d0d0, 0xf08030]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("PICTURE")
layers = {}

with open(shapes) as source:
    for line in source:
        kind, *box = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0)
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in box)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
others = sorted(kind for kind in layers if kind not in COLORS)
for kind in others:
    COLORS[kind] = PALETTE[others.index(kind) % len(PALETTE)]
order = ["die", "block", "sram", "cell", "register"] + others + ["overflow"]
for kind in sorted(layers, key=lambda name: order.index(name) if name in order else len(order) - 1):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (layers[kind] + 1)
    node.fill_color = COLORS[kind]
    node.frame_color = COLORS[kind]
    node.dither_pattern = 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
die = layout.top_cell().dbbox()
width = 900
height = max(200, round(width * die.height() / die.width()))
view.save_image(image, width, height)
