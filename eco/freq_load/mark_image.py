# Routed picture with the ECO's cells marked

import os
import sys

import klayout.db as kdb
import klayout.lay as lay

if len(sys.argv) != 4:
    sys.exit("usage: mark_image.py FINAL.def CELLS.txt PICTURE.png")
definition, cells, picture = sys.argv[1:]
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
top = view.cellview(0).cell

# Draw a ring round each new cell, grown so that it shows at full size
marks = layout.layer(kdb.LayerInfo(1000, 0, "ECO"))
count = 0
with open(cells) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"{cells}: cannot read line: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in fields[2:])
        box = kdb.DBox(x0 - 0.8, y0 - 0.8, x1 + 0.8, y1 + 0.8)
        ring = kdb.Region(box.to_itype(layout.dbu)) - kdb.Region(box.enlarged(-0.4, -0.4).to_itype(layout.dbu))
        top.shapes(marks).insert(ring)
        count += 1
print(f"marked {count} cells")

# Show the macros, the signal metals and the marks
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
node = lay.LayerPropertiesNode()
node.source = "1000/0@1"
node.frame_color = 0x000000
node.fill_color = 0x000000
node.dither_pattern = 0
view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 840)
print(f"wrote {picture}")
