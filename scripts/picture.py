# A small PNG of a layout, for the README.
#
# Run by KLayout: klayout -zz -r picture.py -rd gds_file=G.gds -rd out_file=P.png
import pya

WIDTH = 800
HEIGHT = 520

# Routing layers M2 to M7 by their GDS numbers, each in its own colour, and the die's outline; the cells'
# insides would only grey the picture, and the SRAMs are black boxes without a layout
LAYERS = [
    (20, 0x3060ff), (30, 0x20c040), (40, 0xff9020),
    (50, 0xe03030), (60, 0xb040ff), (70, 0xf0e020), (235, 0xffffff),
]

view = pya.LayoutView()
view.load_layout(gds_file, True)
view.clear_layers()
for number, colour in LAYERS:
    layer = pya.LayerPropertiesNode()
    layer.source = f"{number}/0@1"
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = 1 if number == 235 else 2
    view.insert_layer(view.end_layers(), layer)
view.max_hier_levels = 1
view.set_config("background-color", "#000000")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out_file, WIDTH, HEIGHT)
print(f"wrote {out_file}")
