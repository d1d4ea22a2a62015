import pya

# the assembled top from its GDS, the engines' own layout merged in: M1 to M5, each
# in a colour of its own. The supply straps of M6 and above would cover the rest.
metals = [(19, 0x3060ff), (20, 0xff4040), (30, 0x40c040), (40, 0xe0a000), (50, 0xc040c0)]

view = pya.LayoutView()
view.load_layout(gds, 0)
for layer, colour in metals:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.min_hier_levels = 0
view.max_hier_levels = 20
view.save_image(image, int(width), int(int(width) / 2))
