#!/usr/bin/env python3
# DRC windows of the ECO's new cells

import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow"))
import drc_windows  # noqa: E402


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# One cell a line: name, optionally its master, and its box in um
def read_cells(path):
    if not path.is_file():
        fail(f"no list of new cells {path}")
    cells = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) not in (5, 6):
            fail(f"{path} line {number}: expected 'name [master] x0 y0 x1 y1', read '{line.strip()}'")
        try:
            box = [float(value) for value in fields[-4:]]
        except ValueError:
            fail(f"{path} line {number}: the box is not four numbers: '{line.strip()}'")
        if box[2] <= box[0] or box[3] <= box[1]:
            fail(f"{path} line {number}: empty box")
        cells.append((fields[0], fields[1] if len(fields) == 6 else "", box))
    if not cells:
        fail(f"{path} lists no cell")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="the ECO's new cells, one a line: name [master] x0 y0 x1 y1 (um)")
    parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs, each with report.json and drc/")
    arguments = parser.parse_args()
    cells = read_cells(Path(arguments.cells))

    # Window grid of the die, as the draws' summary finds it
    first = Path(arguments.draws[0]) / "drc" / "window0.gds"
    if not first.is_file():
        fail(f"no {first}")
    width, height = drc_windows.die_size(first)
    columns, lines = math.ceil(width / drc_windows.TILE_UM), math.ceil(height / drc_windows.TILE_UM)
    step_x, step_y = width / columns, height / lines
    print(f"{len(cells)} new cells from {arguments.cells} on a die of {width:.2f} x {height:.2f} um, "
          f"{columns} x {lines} windows of {step_x:.2f} x {step_y:.2f} um")

    # Windows that each draw judged
    judged = {}
    for draw in map(Path, arguments.draws):
        report = draw / "report.json"
        if not report.is_file():
            fail(f"no {report}")
        check = json.loads(report.read_text()).get("checks", {}).get("drc")
        if check is None:
            fail(f"{report} has no drc check")
        files = sorted((draw / "drc").glob("window*.gds"), key=lambda path: int(path.stem[6:]))
        if not files:
            fail(f"{draw}: no window files")
        print(f"reading the {len(files)} windows of {draw}, drc {check['status']}", flush=True)
        for path in files:
            tile = drc_windows.window_tile(path, columns, lines, width, height)
            judged.setdefault(tile, []).append(f"{draw}/drc/{path.name}")

    # Windows that the new cells touch
    windows = {}
    for name, master, box in cells:
        if box[0] < 0 or box[1] < 0 or box[2] > width or box[3] > height:
            fail(f"new cell {name} at {box} lies off the die")
        first_column, last_column = int(box[0] // step_x), min(int(math.ceil(box[2] / step_x)) - 1, columns - 1)
        first_line, last_line = int(box[1] // step_y), min(int(math.ceil(box[3] / step_y)) - 1, lines - 1)
        for column in range(first_column, last_column + 1):
            for line in range(first_line, last_line + 1):
                windows.setdefault((column, line), []).append(f"{name}{f' ({master})' if master else ''}")

    # List each window with its cells and the draws that judged it
    missed = []
    for tile in sorted(windows, key=lambda tile: (tile[1], tile[0])):
        column, line = tile
        box = f"{column * step_x:.2f} {line * step_y:.2f} {(column + 1) * step_x:.2f} {(line + 1) * step_y:.2f}"
        draws = judged.get(tile, [])
        print(f"window {column},{line} at {box} um: new cells {len(windows[tile])}, judging draws {len(draws)}")
        for draw in draws:
            print(f"  judged in {draw}")
        for cell in windows[tile]:
            print(f"  new cell {cell}")
        if not draws:
            missed.append(tile)
    covered = len(windows) - len(missed)
    unchecked = sorted({cell for tile in missed for cell in windows[tile]})
    print(f"new cells lie in {len(windows)} windows, {covered} of them judged by at least one draw")
    if missed:
        fail(f"{len(missed)} windows holding {len(unchecked)} new cells were judged by no draw "
             f"({' '.join(f'{column},{line}' for column, line in missed)}); add draws with further seeds")
    print("every window that holds a new cell was judged")


if __name__ == "__main__":
    main()
