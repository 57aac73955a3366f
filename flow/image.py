# Layout picture of the placed block

import os
import sys

import klayout.db as kdb
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: image.py PLACED.def PICTURE.png")
definition, picture = sys.argv[1:]
lefs = [os.environ["FLOW_TECH_LEF"]] + os.environ["FLOW_LEFS"].split()

# Read the DEF with cell outlines
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
options.lefdef_config = config
view = lay.LayoutView()
view.load_layout(definition, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.cellview(0).layout()

# Show cells, macros, channel blockages and the M9 straps only
styles = {
    "OUTLINE": (0x606060, 0xd8d8d8, 1),
    "M4.OBS": (0x1f4e9c, 0x6f94d8, 2),
    "PLACEMENT_BLK": (0xd07000, 0xf0b060, 5),
    "M9": (0x2f8f2f, 0x2f8f2f, 9),
}
view.clear_layers()
for name, (frame, fill, pattern) in styles.items():
    index = layout.find_layer(kdb.LayerInfo(name))
    if index is None:
        sys.exit(f"layer {name} is missing from {definition}")
    node = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.transparent = name == "M9"
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 840)
print(f"wrote {picture}")
