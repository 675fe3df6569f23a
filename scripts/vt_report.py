#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SRAM|SL|R|L)$")
SLVT_NAME = re.compile(r"_ASAP7_75t_SL$|SLVT", re.I)


def fail(message):
    print(f"vt_report: FAIL: {message}")
    sys.exit(1)


def group(master, macros):
    if master in macros:
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    return "logic"


def flavour(master):
    match = STANDARD_CELL.search(master)
    return FLAVOURS[match.group(1)] if match else "none"


# DEF COMPONENTS
def def_masters(path):
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    masters.append(match.group(1))
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return masters


# GDS CELLS
def gds_slvt(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    if top is None:
        fail(f"{path} has no top cell")
    names = [layout.cell(index).name for index in top.called_cells()]
    slvt = [name for name in names if SLVT_NAME.search(name)]
    placements = 0
    if slvt:
        iterator = top.begin_instances_rec()
        while not iterator.at_end():
            if SLVT_NAME.search(iterator.inst_cell().name):
                placements += 1
            iterator.next()
    return len(names), slvt, placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro", nargs="*", default=["fakeram_256x64"])
    parser.add_argument("--out", default="build/checks/vt_report")
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.gds):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    counts = Counter((group(master, arguments.macro), flavour(master)) for master in def_masters(arguments.def_file))
    if not counts:
        fail(f"{arguments.def_file} has no instance")
    gds_cells, gds_slvt_cells, gds_slvt_placements = gds_slvt(arguments.gds)

    # REPORT
    logic_total = sum(count for (kind, _), count in counts.items() if kind == "logic")
    rows = [("group", "flavour", "instances", "share of logic")]
    for kind in ("logic", "macro", "tap", "fill"):
        for vt in ("RVT", "LVT", "SLVT", "SRAM", "none"):
            count = counts.get((kind, vt), 0)
            if count == 0 and not (kind == "logic" and vt in ("RVT", "LVT", "SLVT")):
                continue
            share = f"{100 * count / logic_total:.1f}%" if kind == "logic" and logic_total else ""
            rows.append((kind, vt, str(count), share))
    slvt_instances = sum(count for (_, vt), count in counts.items() if vt == "SLVT")
    rows.append(("all", "SLVT", str(slvt_instances), ""))
    rows.append(("gds", "SLVT cells", str(len(gds_slvt_cells)), ""))
    rows.append(("gds", "SLVT placements", str(gds_slvt_placements), ""))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "vt.csv").write_text("".join(",".join(row) + "\n" for row in rows))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    table = "".join("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n" for row in rows)
    table += f"sources: {arguments.def_file}, {arguments.gds} ({gds_cells} cells)\n"
    (out / "vt.txt").write_text(table)
    print(table, end="")

    unknown = sum(count for (kind, vt), count in counts.items() if kind == "logic" and vt not in ("RVT", "LVT"))
    if slvt_instances or gds_slvt_cells:
        fail(f"{slvt_instances} SLVT instances in the DEF, {len(gds_slvt_cells)} SLVT cells in the GDS")
    if unknown:
        fail(f"{unknown} logic instances are neither RVT nor LVT")
    print("vt_report: PASS: no SLVT instance")


if __name__ == "__main__":
    main()
