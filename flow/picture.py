import pya

# klayout -b -r flow/picture.py -rd boxes=BOXES -rd png=PNG

styles = {
    "die": ("#000000", 1),
    "blockage": ("#f0c040", 1),
    "logic": ("#8aa8d8", 0),
    "buffer": ("#40a040", 0),
    "flop": ("#2040a0", 0),
    "gate": ("#e02020", 0),
    "macro": ("#a03030", 0),
    "pin": ("#00a000", 0),
}
order = ["die", "blockage", "logic", "buffer", "flop", "gate", "macro", "pin"]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer = {}
for index, name in enumerate(order):
    layer[name] = layout.layer(index + 1, 0, name)

with open(boxes) as stream:
    for line in stream:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(number) for number in numbers)
        if kind == "die":
            top.shapes(layer[kind]).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1), pya.Point(x0, y1), pya.Point(x0, y0)], 100))
        else:
            top.shapes(layer[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.max_hier()
for name in order:
    color, frame_only = styles[name]
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (order.index(name) + 1)
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 1 if frame_only else 0
    node.transparent = False
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = top.bbox()
height = max(200, int(800 * box.height() / box.width()))
view.save_image(png, 800, height)
