"""Renders a level's GDS as a small PNG, metal layers only.

    klayout -zz -rd gds=FINAL.gds -rd png=PICTURE.png -rd width=800 -r flow/scripts/gds_picture.py
"""

import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# metals from M1 to M9 in the kit's GDS numbering, lower ones dimmer
colors = {19: 0x404040, 20: 0x3050a0, 30: 0x30a050, 40: 0xa03030, 50: 0xa0a030,
          60: 0x30a0a0, 70: 0xa030a0, 80: 0x808080, 90: 0xc0c0c0}
view.clear_layers()
for layer, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if layer < 80 else 5
    view.insert_layer(view.end_layers(), node)
macro = pya.LayerPropertiesNode()
macro.source = "235/0@1"
macro.frame_color = 0xffffff
view.insert_layer(view.end_layers(), macro)

view.zoom_fit()
pixels = int(width)
box = view.box()
view.save_image(png, pixels, max(1, int(pixels * box.height() / box.width())))
print(f"wrote {png}")
