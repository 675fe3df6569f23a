#!/usr/bin/env python3
"""Map the DRC windows that sign-off drew in one or more runs."""
import argparse
import collections
import pathlib
import statistics
import sys

import klayout.db as db


def window_centre(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    xs = []
    ys = []
    for layer in layout.layer_indexes():
        # Die boundary
        if layout.get_info(layer).layer == 235:
            continue
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            # Straps and rows cross the whole die, so only small shapes place the window.
            if box.width() * layout.dbu < 1 and box.height() * layout.dbu < 1:
                centre = box.center()
                xs.append(centre.x * layout.dbu)
                ys.append(centre.y * layout.dbu)
    if not xs:
        raise SystemExit(f"drc_windows: no shapes in {path}")
    return statistics.median(xs), statistics.median(ys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("runs", nargs="+", type=pathlib.Path)
    arguments = parser.parse_args()

    step_x = arguments.die[0] / arguments.grid[0]
    step_y = arguments.die[1] / arguments.grid[1]
    cover = collections.Counter()
    for run in arguments.runs:
        windows = sorted((run / "drc").glob("window*.gds"))
        if not windows:
            raise SystemExit(f"drc_windows: no windows under {run}/drc")
        drawn = set()
        for path in windows:
            x, y = window_centre(path)
            drawn.add((int(x // step_x), int(y // step_y)))
        if len(drawn) != len(windows):
            raise SystemExit(f"drc_windows: {len(windows)} windows of {run} fall on {len(drawn)} grid cells")
        cover.update(drawn)
        print(f"{run}: {len(drawn)} windows")

    print(f"drawn at least once: {len(cover)} of {arguments.grid[0] * arguments.grid[1]}")
    for row in range(arguments.grid[1] - 1, -1, -1):
        print(f"{row:3d} " + "".join(str(cover.get((column, row), ".")) for column in range(arguments.grid[0])))
    print("    " + "".join(str(column % 10) for column in range(arguments.grid[0])))


if __name__ == "__main__":
    sys.exit(main())
