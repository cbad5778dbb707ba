# Clock tree picture

import os
import pya

# colours and legend labels in drawing order
STYLES = {"die": (0x000000, 1, ""), "macro": (0xc8d0e0, 0, "macros"), "leaf": (0xb0b0b0, 1, ""),
          "trunk": (0x2040a0, 1, ""), "free": (0x20a040, 0, "free flops"), "gated": (0xe0a020, 0, "gated flops"),
          "port": (0xd02020, 0, "port registers"), "dummy": (0x808080, 0, "dummy loads"),
          "buffer": (0x2040a0, 0, "tree buffers"), "gate": (0x9020c0, 0, "clock gates")}

# build a layout of boxes and flylines
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pwc_tree")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLES)}
with open(os.environ["CLOCK_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        values = [int(value) for value in corners]
        if kind in ("leaf", "trunk"):
            top.shapes(layers[kind]).insert(pya.Edge(*values))
        elif kind in ("macro", "die"):
            top.shapes(layers[kind]).insert(pya.Box(*values))
        else:
            # Enlarge the small cells so that each shows at the picture's scale.
            top.shapes(layers[kind]).insert(pya.Box(*values).enlarged(300, 300))
        if kind == "die":
            die = pya.Box(*values)

# add a legend under the die
step = die.width() // 7
x = die.left
y = die.bottom - 12000
for kind, (colour, pattern, label) in STYLES.items():
    if not label:
        continue
    top.shapes(layers[kind]).insert(pya.Box(x, y, x + 3000, y + 3000))
    text = pya.Text(label, pya.Trans(x + 4000, y + 1500))
    text.valign = pya.Text.VAlignCenter
    top.shapes(layers["die"]).insert(text)
    x += step

# draw it
view = pya.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()
kinds = {f"{number}/0@1": kind for number, kind in enumerate(STYLES)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    colour, pattern, label = STYLES[kinds[properties.source]]
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_fit()

# save it
view.save_image(os.environ["CLOCK_IMAGE"], 1200, 900)
print("tree_image: " + os.environ["CLOCK_IMAGE"])
