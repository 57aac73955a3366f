# Layout picture of the routed block

import os
import sys

import klayout.db as kdb
import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: route_image.py FINAL.def PICTURE.png")
definition, picture = sys.argv[1:]
lefs = [os.environ["FLOW_TECH_LEF"]] + os.environ["FLOW_LEFS"].split()

# Read the DEF with cell outlines and wires
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 1
options.lefdef_config = config
view = lay.LayoutView()
print(f"reading {definition}", flush=True)
view.load_layout(definition, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
layout = view.cellview(0).layout()

# Show the macros and the signal metals above the M2 rails
styles = {
    "M4.OBS": (0x808080, 0xd0d0d0, 2),
    "M3": (0x30a030, 0x30a030, 0),
    "M4": (0xd08020, 0xd08020, 0),
    "M5": (0xc03030, 0xc03030, 0),
    "M6": (0x8040c0, 0x8040c0, 0),
    "M7": (0x20a0a0, 0x20a0a0, 0),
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
    node.transparent = name != "M4.OBS"
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 840)
print(f"wrote {picture}")
