#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

COLUMNS = ("late_rise", "late_fall", "early_rise", "early_fall")
ARC_NAMES = {
    "input": {"late": "setup", "early": "hold"},
    "output": {"late": "clock to output, max", "early": "clock to output, min"},
}
# The sign of view minus block at which the view asks more of the top than
# the block needs: an earlier setup time, a later hold time, a later maximum
# and an earlier minimum clock to output.
PESSIMISTIC_SIGN = {("input", "late"): -1, ("input", "early"): 1, ("output", "late"): 1, ("output", "early"): -1}
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_LAYER = "M9"

# Ports that only one side times, each listed in the report with its reason.
RESET_REASON = ("asynchronous reset: the block bounds it by set_max_delay to its synchronizer, "
                "which the view leaves out, and the constraints give it no input delay")
EXPECTED = {"rst_smp_n": RESET_REASON, "rst_cfg_n": RESET_REASON}


def fail(message):
    print(f"view_check: FAIL: {message}")
    sys.exit(1)


# WRAPPER
def block_ports(netlist):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
            elif ports and line.strip():
                break
    if not ports:
        fail(f"{netlist} declares no port")
    return ports


def write_wrapper(netlist, path):
    ports = block_ports(netlist)
    lines = [f"module sic_wrapper ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append(f"  sic u_sic ({', '.join(f'.{name}({name})' for _, _, name in ports)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_wrapper_sdc(sdc, path):
    # The crossing bounds and the macro's derate name pins and cells inside the
    # block, which the wrapper lacks, so both are left out.
    text = Path(sdc).read_text()
    marker = "# CROSSINGS"
    if marker not in text:
        fail(f"{sdc} has no '{marker}' section to cut the wrapper's constraints at")
    kept = [line for line in text[:text.index(marker)].splitlines() if "fakeram" not in line]
    path.write_text("\n".join(kept) + "\n")


# TIMING SESSIONS
def run_session(environment, log):
    command = ["openroad", "-no_init", "-exit", "-threads", environment["CHECK_THREADS"], "scripts/view_timing.tcl"]
    with open(log, "w") as handle:
        status = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        fail(f"timing session {log} ended with status {status}:\n" + "\n".join(tail))
    return environment["CHECK_REPORT"]


def read_times(path):
    if not Path(path).is_file():
        fail(f"{path} was not written")
    with open(path) as handle:
        rows = {row["port"]: row for row in csv.DictReader(handle)}
    if not rows:
        fail(f"{path} has no port")
    return rows


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


def bus(port):
    return re.sub(r"\[\d+\]$", "", port)


def judgement(direction, side, difference):
    return "pessimistic" if difference * PESSIMISTIC_SIGN[(direction, side)] >= 0 else "optimistic"


def compare(corner, block, view, tolerance):
    rows, faults, notes = [], [], []
    for port in sorted(set(block) | set(view)):
        if port not in block or port not in view:
            faults.append(f"{corner}: {port} is only in the {'block' if port in block else 'view'}")
            continue
        direction = block[port]["direction"]
        if view[port]["direction"] != direction or direction not in ARC_NAMES:
            faults.append(f"{corner}: {port} is {direction} in the block and {view[port]['direction']} in the view")
            continue
        for column in COLUMNS:
            block_time, view_time = number(block[port][column]), number(view[port][column])
            side = column.split("_")[0]
            arc = ARC_NAMES[direction][side]
            if block_time is None and view_time is None:
                continue
            if block_time is None or view_time is None:
                timed = "block" if view_time is None else "view"
                message = f"{corner}: {port} {arc} is timed only in the {timed}"
                if port not in EXPECTED:
                    faults.append(f"{message} ({column})")
                elif f"{message}: {EXPECTED[port]}" not in notes:
                    notes.append(f"{message}: {EXPECTED[port]}")
                continue
            difference = view_time - block_time
            verdict = judgement(direction, side, difference)
            rows.append((corner, port, direction, column, arc, block_time, view_time, difference, verdict))
            if abs(difference) > tolerance:
                faults.append(f"{corner}: {port} {arc} ({column}) differs by {difference:+.2f} ps, {verdict} "
                              f"(block {block_time:.2f}, view {view_time:.2f})")
    return rows, faults, notes


def table(lines):
    widths = [max(len(line[column]) for line in lines) for column in range(len(lines[0]))]
    return "".join("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() + "\n" for line in lines)


def block_figures(out, corners):
    lines = [("corner", "ports", "bits", "worst setup slack (ps)", "worst hold slack (ps)")]
    for corner in corners:
        groups = {}
        for port, row in read_times(out / f"block_{corner}.csv").items():
            entry = groups.setdefault(bus(port), {"bits": 0, "setup": None, "hold": None})
            entry["bits"] += 1
            for side, column in (("setup", "setup_slack"), ("hold", "hold_slack")):
                value = number(row[column])
                if value is not None and (entry[side] is None or value < entry[side]):
                    entry[side] = value
        for group, entry in sorted(groups.items()):
            lines.append((corner, group, str(entry["bits"]),
                          *(f"{entry[side]:.2f}" if entry[side] is not None else "untimed" for side in ("setup", "hold"))))
    text = "block slack at the ports\n" + table(lines)
    lines = [("corner", "clock", "registers", "mean arrival (ps)", "port registers", "earliest", "latest",
              "farthest from mean")]
    for corner in corners:
        path = out / f"clocks_{corner}.csv"
        if not path.is_file():
            fail(f"{path} was not written")
        with open(path) as handle:
            for row in csv.DictReader(handle):
                lines.append((corner, row["clock"], row["registers"], row["mean_ps"], row["port_registers"],
                              row["port_earliest_ps"], row["port_latest_ps"], row["port_farthest_from_mean_ps"]))
    return text + "\nblock clock arrivals\n" + table(lines)


def summary(rows):
    groups = {}
    for corner, port, direction, column, arc, _, _, difference, verdict in rows:
        key = (corner, bus(port), arc)
        entry = groups.setdefault(key, {"ports": set(), "worst": 0.0, "at": "", "verdict": ""})
        entry["ports"].add(port)
        if abs(difference) >= abs(entry["worst"]):
            entry.update(worst=difference, at=f"{port} {column.split('_')[1]}", verdict=verdict)
    lines = [("corner", "ports", "arc", "bits", "worst view - block (ps)", "", "at")]
    for (corner, group, arc), entry in sorted(groups.items()):
        lines.append((corner, group, arc, str(len(entry["ports"])), f"{entry['worst']:+.2f}", entry["verdict"], entry["at"]))
    return table(lines)


# LEF AGAINST THE LAYOUT
def transform(rect, origin, orientation):
    (x1, y1, x2, y2), (x, y) = rect, origin
    corners = [(x1, y1), (x2, y2)]
    turned = {
        "N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a), "E": lambda a, b: (b, -a),
        "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b), "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a),
    }[orientation]
    points = [turned(a, b) for a, b in corners]
    xs, ys = [p[0] + x for p in points], [p[1] + y for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def def_pins(path):
    die, units, pins = None, None, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif line.startswith("PINS"):
                break
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
    if die is None or units is None or not text:
        fail(f"{path} lacks UNITS, DIEAREA or PINS")
    for entry in " ".join(text).split(";"):
        tokens = entry.split()
        if not tokens or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        pin = {"direction": "", "use": "SIGNAL", "shapes": []}
        pending, layer, index = [], None, 2
        while index < len(tokens):
            token = tokens[index]
            if token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER":
                layer = tokens[index + 1]
                values = [int(tokens[index + k]) for k in (3, 4, 7, 8)]
                pending.append((layer, tuple(values)))
                index += 9
                continue
            elif token in ("PLACED", "FIXED", "COVER"):
                origin = (int(tokens[index + 2]), int(tokens[index + 3]))
                orientation = tokens[index + 5]
                pin["shapes"] += [(layer, transform(rect, origin, orientation)) for layer, rect in pending]
                pending = []
                index += 6
                continue
            index += 1
        pins[name] = pin
    return die, units, pins


def lef_macro(path, units):
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin, layer, section = None, None, None
    with open(path) as handle:
        for raw in handle:
            tokens = raw.replace(";", " ").split()
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "SIZE":
                macro["size"] = (round(float(tokens[1]) * units), round(float(tokens[3]) * units))
            elif keyword == "PIN":
                pin = macro["pins"].setdefault(tokens[1], {"direction": "", "use": "SIGNAL", "shapes": []})
                section = "pin"
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "END" and len(tokens) == 1 and section == "obs":
                section = None
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = tokens[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = tokens[1]
            elif keyword == "LAYER":
                layer = tokens[1]
            elif keyword == "RECT":
                rect = tuple(round(float(v) * units) for v in tokens[-4:])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(rect)
    if macro["size"] is None:
        fail(f"{path} has no SIZE")
    return macro


def side(rect, die):
    x1, y1, x2, y2 = rect
    sides = [name for name, touches in (("west", x1 == die[0]), ("east", x2 == die[2]),
                                        ("south", y1 == die[1]), ("north", y2 == die[3])) if touches]
    return "/".join(sides) or "inside"


def check_lef(lef_path, def_path):
    die, units, layout = def_pins(def_path)
    macro = lef_macro(lef_path, units)
    faults, lines = [], []
    size = (die[2] - die[0], die[3] - die[1])
    lines.append(f"size: LEF {macro['size'][0] / units:.3f} x {macro['size'][1] / units:.3f} um, "
                 f"layout {size[0] / units:.3f} x {size[1] / units:.3f} um")
    if macro["size"] != size:
        faults.append("LEF size differs from the layout's die")

    # Signal pins
    signals = {name for name, pin in layout.items() if pin["use"] == "SIGNAL"}
    abstract = {name for name, pin in macro["pins"].items() if pin["use"] == "SIGNAL"}
    for name in sorted(signals - abstract):
        faults.append(f"pin {name} is missing from the LEF")
    for name in sorted(abstract - signals):
        faults.append(f"pin {name} of the LEF is not in the layout")
    sides = {}
    for name in sorted(signals & abstract):
        ours, theirs = layout[name], macro["pins"][name]
        if ours["direction"] != theirs["direction"]:
            faults.append(f"pin {name} is {ours['direction']} in the layout and {theirs['direction']} in the LEF")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            where = ", ".join(f"{layer} {side(rect, die)} {tuple(v / units for v in rect)}" for layer, rect in theirs["shapes"])
            should = ", ".join(f"{layer} {side(rect, die)} {tuple(v / units for v in rect)}" for layer, rect in ours["shapes"])
            faults.append(f"pin {name} is at {where} in the LEF and at {should} in the layout")
        for layer, rect in theirs["shapes"]:
            edge = side(rect, die)
            sides.setdefault((edge, layer), 0)
            sides[(edge, layer)] += 1
            if edge == "inside":
                faults.append(f"pin {name} does not reach the die edge in the LEF")
    lines.append(f"signal pins: {len(abstract)} in the LEF, {len(signals)} in the layout")
    for (edge, layer), count in sorted(sides.items()):
        lines.append(f"  {edge:6} {layer:3} {count} pins")

    # Obstructions
    whole = (die[0], die[1], die[2], die[3])
    for layer in SIGNAL_LAYERS:
        rects = macro["obstructions"].get(layer, [])
        if not any(r[0] <= whole[0] and r[1] <= whole[1] and r[2] >= whole[2] and r[3] >= whole[3] for r in rects):
            faults.append(f"the LEF does not obstruct {layer} over the whole die")
    covered = [layer for layer, rects in sorted(macro["obstructions"].items())
               if any(r[:2] <= whole[:2] and r[2] >= whole[2] and r[3] >= whole[3] for r in rects)]
    lines.append(f"obstructions over the whole die: {' '.join(covered)}")

    # Supply pins
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        ours, theirs = layout.get(name), macro["pins"].get(name)
        if theirs is None or ours is None:
            faults.append(f"supply pin {name} is missing from the {'LEF' if theirs is None else 'layout'}")
            continue
        if theirs["use"] != use:
            faults.append(f"supply pin {name} has USE {theirs['use']} in the LEF")
        layers = sorted({layer for layer, _ in theirs["shapes"]})
        if layers != [SUPPLY_LAYER]:
            faults.append(f"supply pin {name} is on {' '.join(layers)} in the LEF, not on {SUPPLY_LAYER} alone")
        if sorted(ours["shapes"]) != sorted(theirs["shapes"]):
            faults.append(f"supply pin {name} has other shapes in the LEF than in the layout")
        starts = sorted(rect[0] for _, rect in theirs["shapes"])
        pitches = sorted({b - a for a, b in zip(starts, starts[1:])})
        widths = sorted({rect[2] - rect[0] for _, rect in theirs["shapes"]})
        lines.append(f"supply {name}: {len(theirs['shapes'])} shapes on {' '.join(layers)}, "
                     f"width {' '.join(f'{w / units:g}' for w in widths)} um, "
                     f"pitch {' '.join(f'{p / units:g}' for p in pitches)} um")
    return lines, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=5.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    views = Path(arguments.views)
    needed = [views / "sic.lef", views / "sic.v"]
    needed += [views / f"sic_{corner}.{kind}" for corner in arguments.corners for kind in ("lib", "spef")]
    for path in needed + [Path(arguments.def_file), Path(arguments.kit), Path(arguments.sdc)]:
        if not path.is_file():
            fail(f"{path} is missing")
    layout_time = Path(arguments.def_file).stat().st_mtime
    stale = [path.name for path in needed if path.stat().st_mtime < layout_time]
    if stale:
        fail(f"{', '.join(stale)} are older than {arguments.def_file}: write the views again")

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_wrapper(views / "sic.v", out / "wrapper.v")
    write_wrapper_sdc(arguments.sdc, out / "wrapper.sdc")

    # Sessions
    common = {"KIT_TCL": arguments.kit}
    block_threads = str(max(1, arguments.threads // len(arguments.corners)))
    blocks, wrappers = [], []
    for corner in arguments.corners:
        blocks.append(({**common, "CHECK_SUBJECT": "block", "CHECK_CORNER": corner, "CHECK_THREADS": block_threads,
                        "CHECK_DEF": arguments.def_file, "CHECK_SPEF": str(views / f"sic_{corner}.spef"),
                        "CHECK_SDC": arguments.sdc, "CHECK_REPORT": str(out / f"block_{corner}.csv"),
                        "CHECK_CLOCKS": str(out / f"clocks_{corner}.csv")},
                       out / f"block_{corner}.log"))
        wrappers.append(({**common, "CHECK_SUBJECT": "view", "CHECK_CORNER": corner, "CHECK_THREADS": "1",
                          "CHECK_LEF": str(views / "sic.lef"), "CHECK_VIEW": str(views / f"sic_{corner}.lib"),
                          "CHECK_WRAPPER": str(out / "wrapper.v"), "CHECK_SDC": str(out / "wrapper.sdc"),
                          "CHECK_REPORT": str(out / f"view_{corner}.csv")},
                         out / f"view_{corner}.log"))
    sessions = blocks + wrappers
    with ThreadPoolExecutor(max_workers=len(arguments.corners)) as pool:
        list(pool.map(lambda session: run_session(*session), sessions))

    # Comparison
    rows, faults, notes = [], [], []
    for corner in arguments.corners:
        block = read_times(out / f"block_{corner}.csv")
        view = read_times(out / f"view_{corner}.csv")
        corner_rows, corner_faults, corner_notes = compare(corner, block, view, arguments.tolerance)
        if not corner_rows:
            faults.append(f"{corner}: no port is timed in both the block and the view")
        rows += corner_rows
        faults += corner_faults
        notes += corner_notes
    with open(out / "ports.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("corner", "port", "direction", "column", "arc", "block_ps", "view_ps", "view_minus_block_ps",
                         "for_the_top"))
        writer.writerows((*row[:5], f"{row[5]:.2f}", f"{row[6]:.2f}", f"{row[7]:+.2f}", row[8]) for row in rows)

    lef_lines, lef_faults = check_lef(views / "sic.lef", arguments.def_file)
    faults += lef_faults

    report = f"timing views against the block, tolerance {arguments.tolerance:g} ps\n"
    report += summary(rows)
    report += "".join(f"note: {note}\n" for note in notes)
    report += "\n" + block_figures(out, arguments.corners)
    report += "\nLEF against the layout\n" + "".join(f"{line}\n" for line in lef_lines)
    (out / "view_check.txt").write_text(report + "".join(f"FAIL: {fault}\n" for fault in faults))
    print(report, end="")
    if faults:
        for fault in faults[:40]:
            print(f"view_check: FAIL: {fault}")
        if len(faults) > 40:
            print(f"view_check: FAIL: {len(faults) - 40} more in {out / 'view_check.txt'}")
        sys.exit(1)
    print(f"view_check: PASS: {len(rows)} arcs within {arguments.tolerance:g} ps, LEF matches the layout")


if __name__ == "__main__":
    main()
