# Cell density of the floorplan regions

import os
import sys

import odb


def physical_only(master):
    return master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getType().startswith("ENDCAP") or "DECAP" in master.getName()


def main(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    # Macro rows along the north and south edges of the east side
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        sys.exit(f"FAIL {path} holds no macros")
    east = min(box.xMin() for box in macros)
    south_top = max(box.yMax() for box in macros if box.yMin() == core.yMin())
    north_bottom = min(box.yMin() for box in macros if box.yMax() == core.yMax())
    regions = {
        "west": (core.xMin(), core.yMin(), east, core.yMax()),
        "band": (east, south_top, core.xMax(), north_bottom),
    }

    # Sum the cells whose centers lie in each region
    area = dict.fromkeys(regions, 0)
    count = dict.fromkeys(regions, 0)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or physical_only(master) or master.isFiller():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        for name, (x0, y0, x1, y1) in regions.items():
            if x0 <= x < x1 and y0 <= y < y1:
                area[name] += master.getWidth() * master.getHeight()
                count[name] += 1

    print(f"regions of {path}")
    print(f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um")
    for name, (x0, y0, x1, y1) in regions.items():
        size = (x1 - x0) * (y1 - y0)
        print(f"{name:5s} {(x1 - x0) / dbu:7.2f} x {(y1 - y0) / dbu:6.2f} um, {count[name]:6d} cells, "
              f"{area[name] / dbu / dbu:8.1f} um2, density {100.0 * area[name] / size:5.1f}%")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: region_density.py DATABASE")
    main(sys.argv[1])
