# ============================================================================
# layout_image.py : small PNG of the block from its box list
# ============================================================================
# Run as: klayout -zz -r flow/layout_image.py -rd boxes=IN.txt -rd image=OUT.png [-rd fill=FILL.gds]
import pya

STYLE = {
    "fill":      (7, 0xe4dcc0, 0),
    "die":       (0, 0x000000, 1),
    "blockage":  (1, 0xd8d8d8, 0),
    "cell":      (2, 0x4a78c8, 0),
    "flop":      (3, 0xc84a4a, 0),
    "macro":     (4, 0x7a9a5a, 0),
    "strap":     (5, 0xd09030, 0),
    "spare":     (6, 0x101010, 0),
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("rim")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in STYLE.items()}

for line in open(boxes):
    kind, *corners = line.split()
    if kind not in layers or len(corners) != 4:
        raise SystemExit(f"layout_image: bad line {line!r}")
    x0, y0, x1, y1 = (float(value) for value in corners)
    top.shapes(layers[kind]).insert(pya.DBox(x0, y0, x1, y1))

# Metal3 fill, under the cells, shows where the block carries its own fill
if "fill" in globals():
    source = pya.Layout()
    source.read(fill)
    metal3_fill = source.layer(30, 22)
    for shape in source.top_cell().shapes(metal3_fill).each():
        top.shapes(layers["fill"]).insert(shape.dbox)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, (number, color, hollow) in STYLE.items():
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = layer.frame_color = color
    layer.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), layer)

view.max_hier()
view.zoom_fit()
view.save_image(image, 1000, 520)
