import pya

# Arguments come in as klayout -rd variables: boxes, png, width
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("patch")
layers = {
    "die": layout.layer(1, 0),
    "macro": layout.layer(2, 0),
    "removed": layout.layer(3, 0),
    "added": layout.layer(4, 0),
}
counts = dict.fromkeys(layers, 0)
with open(boxes) as listing:
    for line in listing:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (int(number) for number in numbers)
        # Cells are drawn at least 4 um wide so that a single one shows at this scale.
        if kind in ("added", "removed"):
            x1, y1 = max(x1, x0 + 4000), max(y1, y0 + 4000)
        shape = pya.Box(x0, y0, x1, y1)
        if kind == "die":
            top.shapes(layers[kind]).insert(pya.Path([pya.Point(x0, y0), pya.Point(x1, y0), pya.Point(x1, y1),
                                                      pya.Point(x0, y1), pya.Point(x0, y0)], 3000))
        else:
            top.shapes(layers[kind]).insert(shape)
        counts[kind] += 1

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for kind, color in (("die", 0x404040), ("macro", 0xb0b0b0), ("removed", 0x3050c0), ("added", 0xd04040)):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (layout.get_info(layers[kind]).layer)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 1 if kind == "macro" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
box = top.dbbox()
view.zoom_box(box)
size = int(width)
view.save_image(png, size, int(size * box.height() / box.width()))
print("patch_picture: %s, %d added and %d removed cells" % (png, counts["added"], counts["removed"]))
