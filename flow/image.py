# Layout picture

import os
import pya

# colours by kind of box
STYLES = {"die": (0x000000, 1), "macro": (0x3060c0, 0), "cell": (0x909090, 0), "flop": (0x20a040, 0),
          "tap": (0xd0d0d0, 0), "blockage": (0xe08020, 2), "pin": (0xd02020, 0)}

# build a layout of boxes
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("pwc")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(STYLES)}
with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        box = pya.Box(*[int(value) for value in corners])
        if kind == "pin":
            box = box.enlarged(600, 600)
        top.shapes(layers[kind]).insert(box)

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
    colour, pattern = STYLES[kinds[properties.source]]
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = pattern
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()

# save it
view.save_image(os.environ["IMAGE_PNG"], 1200, 820)
print("image: " + os.environ["IMAGE_PNG"])
