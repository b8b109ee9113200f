"""Renders a level's GDS as a small PNG: metals M3 to M9, macro outlines, nothing else.

    klayout -zz -rd gds=FINAL.gds -rd png=PICTURE.png -rd width=800 -r flow/scripts/gds_picture.py
"""

import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# metals from M3 to M9 in the kit's GDS numbering, lower ones dimmer; M1, M2 and the cells' layers stay hidden,
# since rails and fill would cover everything
colors = {30: 0x30a050, 40: 0xa03030, 50: 0xa0a030,
          60: 0x30a0a0, 70: 0xa030a0, 80: 0x808080, 90: 0xc0c0c0, 235: 0xffffff}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    key = (node.source_layer, node.source_datatype)
    key = key[0] if key[1] == 0 else None
    node.visible = key in colors
    if node.visible:
        node.fill_color = colors[key]
        node.frame_color = colors[key]
        node.dither_pattern = 1 if key == 235 else (0 if key < 80 else 5)
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
pixels = int(width)
box = view.box()
view.save_image(png, pixels, max(1, int(pixels * box.height() / box.width())))
print(f"wrote {png}")
