# Hold buffers, SLVT share and utilization

import argparse
import os
import re
import sys

import odb

MAX_HOLD_SHARE = 0.10
MAX_SLVT_SHARE = 0.32


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--hold-names", required=True, help="regular expression for the instance names of hold buffers")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    if not os.path.isfile(arguments.database):
        sys.exit(f"FAIL no database {arguments.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    hold_name = re.compile(arguments.hold_names)
    print(f"cell mix of {arguments.database}, hold buffers named {arguments.hold_names}")

    # Sort the instances by kind. Taps, fillers and decaps carry no logic
    # and are left out of the standard cells.
    cells = slvt = 0
    cell_area = macro_area = physical_area = hold_area = 0.0
    holds = 0
    hold_masters = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isFiller():
            physical_area += area if master.getType() == "CORE_WELLTAP" else 0.0
            continue
        cells += 1
        cell_area += area
        if master.getName().endswith("_SL"):
            slvt += 1
        if hold_name.search(inst.getName()):
            holds += 1
            hold_area += area
            hold_masters.add(re.sub(r"x.*", "", master.getName()))
    if not cells:
        sys.exit(f"FAIL no standard cells in {arguments.database}")

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    hold_share = hold_area / cell_area
    slvt_share = slvt / cells
    utilization = (cell_area + physical_area + macro_area) / core_area
    print(f"standard cells   {cells} cells, {cell_area:.1f} um2")
    print(f"hold buffers     {holds} cells ({', '.join(sorted(hold_masters)) or 'none'}), {hold_area:.1f} um2, "
          f"{100 * hold_share:.2f}% of standard-cell area, limit under {100 * MAX_HOLD_SHARE:.0f}%")
    print(f"SLVT             {slvt} cells, {100 * slvt_share:.2f}% of standard cells, limit {100 * MAX_SLVT_SHARE:.0f}%")
    print(f"utilization      {100 * utilization:.1f}% of a {core_area:.0f} um2 core "
          f"(cells {cell_area:.0f}, taps {physical_area:.0f}, macros {macro_area:.0f} um2)")
    print(f"FIGURE hold_buffer_area_pct {100 * hold_share:.2f}")
    print(f"FIGURE slvt_cell_pct {100 * slvt_share:.2f}")
    print(f"FIGURE utilization_pct {100 * utilization:.1f}")

    problems = []
    if hold_share >= MAX_HOLD_SHARE:
        problems.append(f"hold buffers take {100 * hold_share:.2f}% of standard-cell area")
    if slvt_share > MAX_SLVT_SHARE:
        problems.append(f"SLVT cells are {100 * slvt_share:.2f}% of standard cells")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit("CELL MIX CHECK FAILED")
    print("CELL MIX CHECK PASSED")


main()
