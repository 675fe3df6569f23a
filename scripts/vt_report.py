#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SRAM|SL|R|L)$")
SLVT_NAME = re.compile(r"_ASAP7_75t_SL$|SLVT", re.I)
CLASSES = ("flop", "clock gate", "clock tree buffer", "hold buffer", "port buffer", "other buffer",
           "logic", "macro", "tap", "fill")
VT_COLUMNS = ("RVT", "LVT", "SLVT")
BUFFER = re.compile(r"^(BUF|INV)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def fail(message):
    print(f"vt_report: FAIL: {message}")
    sys.exit(1)


# SPARE CELLS
# The derivative's list: a comment line, then name, master and module.
def read_spares(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{path} does not begin with its comment line")
    spares = {}
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if len(words) != 3 or not words[0].startswith("spare_"):
            fail(f"{path} line {number} is not 'NAME MASTER MODULE': {line!r}")
        spares[words[0]] = words[1]
    if not spares:
        fail(f"{path} lists no spare")
    return spares


def flavour(master):
    match = STANDARD_CELL.search(master)
    return FLAVOURS[match.group(1)] if match else "none"


# CELL AREAS
def lef_areas(paths):
    areas = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if len(tokens) >= 2 and tokens[0] == "MACRO":
                    master = tokens[1]
                elif master and len(tokens) >= 4 and tokens[0] == "SIZE" and tokens[2] == "BY":
                    areas[master] = float(tokens[1]) * float(tokens[3].rstrip(";"))
                elif master and tokens[:2] == ["END", master]:
                    master = None
    return areas


# DEF COMPONENTS AND CLOCK NETS
def def_design(path):
    instances = {}
    clock_drivers = set()
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    instances[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                # A net's connections run from its '-' line up to its first '+'.
                if line.lstrip().startswith("- "):
                    net = []
                if net is None:
                    continue
                net.append(line)
                if "+" in line:
                    text = " ".join(net)
                    if "+ USE CLOCK" in text:
                        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                            if pin == "Y":
                                clock_drivers.add(instance.replace("\\", ""))
                    net = None
    if not instances:
        fail(f"{path} has no COMPONENTS section")
    return instances, clock_drivers


def classify(name, master, macros, clock_drivers, hold_patterns, port_patterns):
    if master in macros:
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if SEQUENTIAL.match(master):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if BUFFER.match(master):
        if name in clock_drivers:
            return "clock tree buffer"
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in hold_patterns):
            return "hold buffer"
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in port_patterns):
            return "port buffer"
        return "other buffer"
    return "logic"


# NETLIST CELLS
def netlist_slvt(path):
    instances = 0
    slvt = 0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s", line)
            if match:
                instances += 1
                slvt += bool(SLVT_NAME.search(match.group(1)))
    if not instances:
        fail(f"{path} instantiates no ASAP7 cell")
    return instances, slvt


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
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--macro", nargs="*", default=["fakeram_256x64"])
    parser.add_argument("--hold-buffers", nargs="*", default=["hold*"])
    parser.add_argument("--port-buffers", nargs="*", default=["input*", "output*", "scan_in_buffer_*", "scan_out_buffer_*"])
    parser.add_argument("--out", default="build/checks/vt_report")
    parser.add_argument("--spares")
    arguments = parser.parse_args()

    optional = [path for path in (arguments.netlist, arguments.spares) if path]
    for path in [arguments.def_file, arguments.gds, *arguments.lef, *optional]:
        if not Path(path).is_file():
            fail(f"{path} is missing")

    areas = lef_areas(arguments.lef)
    instances, clock_drivers = def_design(arguments.def_file)
    if not clock_drivers:
        fail(f"{arguments.def_file} has no buffer on a clock net, so the clock tree can't be counted")
    spares = read_spares(arguments.spares) if arguments.spares else {}
    absent = sorted(name for name in spares if instances.get(name) != spares[name])
    if absent:
        fail(f"{len(absent)} listed spares are not in {arguments.def_file} with their masters, such as {absent[0]}")
    counts = defaultdict(int)
    area = defaultdict(float)
    unsized = set()
    for name, master in instances.items():
        if name in spares:
            kind = "spare"
        else:
            kind = classify(name, master, arguments.macro, clock_drivers, arguments.hold_buffers, arguments.port_buffers)
        vt = flavour(master)
        counts[(kind, vt)] += 1
        if master in areas:
            area[(kind, vt)] += areas[master]
        else:
            unsized.add(master)
    gds_cells, gds_slvt_cells, gds_slvt_placements = gds_slvt(arguments.gds)

    # REPORT
    # Shares count logic cells alone, without macros, taps and fill. Listed
    # spares get a row of their own below the shares and count in neither.
    functional = [kind for kind in CLASSES if kind not in ("macro", "tap", "fill")]
    functional_count = {vt: sum(counts[(kind, vt)] for kind in functional) for vt in VT_COLUMNS}
    functional_area = {vt: sum(area[(kind, vt)] for kind in functional) for vt in VT_COLUMNS}
    count_total = sum(functional_count.values())
    area_total = sum(functional_area.values())
    header = ("class", "RVT", "RVT um2", "LVT", "LVT um2", "SLVT", "other", "other um2")
    rows = [header]

    def class_row(kind):
        other = sum(count for (k, vt), count in counts.items() if k == kind and vt not in VT_COLUMNS)
        other_area = sum(value for (k, vt), value in area.items() if k == kind and vt not in VT_COLUMNS)
        return (kind, str(counts[(kind, "RVT")]), f"{area[(kind, 'RVT')]:.1f}",
                str(counts[(kind, "LVT")]), f"{area[(kind, 'LVT')]:.1f}", str(counts[(kind, "SLVT")]),
                str(other), f"{other_area:.1f}")

    for kind in CLASSES:
        rows.append(class_row(kind))
    rows.append(("all logic", str(functional_count["RVT"]), f"{functional_area['RVT']:.1f}",
                 str(functional_count["LVT"]), f"{functional_area['LVT']:.1f}", str(functional_count["SLVT"]), "", ""))
    if count_total:
        rows.append(("share", f"{100 * functional_count['RVT'] / count_total:.1f}%",
                     f"{100 * functional_area['RVT'] / area_total:.1f}%",
                     f"{100 * functional_count['LVT'] / count_total:.1f}%",
                     f"{100 * functional_area['LVT'] / area_total:.1f}%",
                     f"{100 * functional_count['SLVT'] / count_total:.1f}%", "", ""))
    if spares:
        rows.append(class_row("spare"))

    slvt_instances = sum(count for (_, vt), count in counts.items() if vt == "SLVT")
    checks = [("SLVT instances in the DEF", slvt_instances)]
    if arguments.netlist:
        netlist_masters, netlist_slvt_count = netlist_slvt(arguments.netlist)
        checks.append(("SLVT instances in the netlist", netlist_slvt_count))
    checks.append(("SLVT cells in the GDS", len(gds_slvt_cells)))
    checks.append(("SLVT placements in the GDS", gds_slvt_placements))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "vt.csv").write_text("".join(",".join(row) + "\n" for row in rows)
                                + "".join(f"{name},{value}\n" for name, value in checks))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    table = "".join("  ".join(value.rjust(width) if column else value.ljust(width)
                              for column, (value, width) in enumerate(zip(row, widths))).rstrip() + "\n" for row in rows)
    table += "\n" + "".join(f"{name}: {value}\n" for name, value in checks)
    sources = [arguments.def_file] + ([arguments.netlist] if arguments.netlist else []) + [f"{arguments.gds} ({gds_cells} cells)"]
    table += f"sources: {', '.join(sources)}\n"
    (out / "vt.txt").write_text(table)
    print(table, end="")

    unknown = sum(count for (kind, vt), count in counts.items()
                  if kind in functional + ["spare"] and vt not in ("RVT", "LVT"))
    if any(value for _, value in checks):
        fail(", ".join(f"{value} {name}" for name, value in checks if value))
    if unknown:
        fail(f"{unknown} logic instances are neither RVT nor LVT")
    if unsized:
        fail(f"{', '.join(sorted(unsized))} have no size in the LEF files, so the areas are short")
    print("vt_report: PASS: no SLVT instance")


if __name__ == "__main__":
    main()
