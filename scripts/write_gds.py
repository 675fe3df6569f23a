#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--abstract", nargs="*", default=[], help="cells that stay LEF abstracts")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.technology, *arguments.lef, *arguments.gds]:
        if not Path(path).is_file():
            sys.exit(f"write_gds: {path} is missing")

    # LAYOUT FROM DEF
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(Path(path).resolve()) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)

    # CELL LAYOUTS
    # Each cell's LEF abstract is replaced by its drawn layout from the kit.
    drawn = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            target = layout.cell(cell.name)
            if target is None or cell.name in drawn:
                continue
            target.clear()
            target.copy_tree(cell)
            drawn.add(cell.name)

    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(used - drawn - set(arguments.abstract))
    missing = [name for name in missing if not name.startswith("VIA") and "_VIA" not in name and not name.startswith("via")]
    if missing:
        sys.exit(f"write_gds: no drawn layout for {', '.join(missing[:10])}")

    layout.write(arguments.out)
    print(f"write_gds: {arguments.out} with {len(drawn)} drawn cells")


if __name__ == "__main__":
    main()
