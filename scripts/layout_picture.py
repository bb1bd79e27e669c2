import pya

# Arguments come in as klayout -rd variables: gds, lyp (optional), png, width
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, 0)
view.max_hier()

# LAYERS
# Routing metals and the macros' outlines only, so the picture stays small.
colors = {(68, 20): 0x3050c0, (69, 20): 0xd04040, (70, 20): 0x30a050, (71, 20): 0xa050c0, (72, 20): 0xe0a020}
layout = view.cellview(index).layout()
view.clear_layers()
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    key = (info.layer, info.datatype)
    if key not in colors:
        continue
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % key
    node.fill_color = colors[key]
    node.frame_color = colors[key]
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

# The picture takes the die's own proportions.
box = view.cellview(index).cell.dbbox()
view.zoom_box(box)
size = int(width)
height = int(size * box.height() / box.width())
view.save_image(png, size, height)
print("layout_picture: %s, %d x %d" % (png, size, height))
