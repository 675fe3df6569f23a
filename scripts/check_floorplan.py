#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

UTILIZATION = 0.62
UTILIZATION_GROWTH = 0.08
HALO_UM = 1.0
TOP_SIGNAL_LAYER = 7
CHAINS = 16
MACRO = "fakeram_256x64"
SIDES = [
    (r"(rx_|tx_|pass_in)", "west"),
    (r"(out_|pass_out)", "east"),
    (r"(cfg_|scan_|test_mode|clk_|rst_)", "south"),
]
NOT_PLACED_CELLS = ("TAPCELL", "FILLER", "DECAP")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body):
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    pins = {}
    body = text[text.index("\nPINS"):text.index("END PINS")]
    for block in body.split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if "USE POWER" in block or "USE GROUND" in block:
            pins[name] = ("supply", layer.group(1) if layer else None, None)
        elif place:
            pins[name] = ("signal", layer.group(1), (float(place.group(1)) / units, float(place.group(2)) / units))
        else:
            pins[name] = ("signal", None, None)
    nets = {}
    body = text[text.index("\nNETS"):text.index("END NETS")]
    for block in body.split("\n    - ")[1:]:
        name = block.split()[0]
        nets[name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
    rows = re.findall(r"ROW \S+ \S+ (\d+) (\d+)", text)
    return die, components, pins, nets, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", default="flow")
    arguments = parser.parse_args()

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    for path in [arguments.def_file, *arguments.lef]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: FAIL, {path} is missing")
    sizes = lef_sizes(arguments.lef)
    die, components, pins, nets, rows = read_def(arguments.def_file)
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # OUTLINE
    aspect = die_width / die_height
    check(1.6 <= aspect <= 2.4, f"outline {die_width:.1f} x {die_height:.1f} um is not about 2:1")
    row_y = [float(y) for x, y in rows]
    core_bottom, core_top = min(row_y) / 1000, None
    macros = {name: value for name, value in components.items() if value[0] == MACRO}
    check(len(macros) == 32, f"{len(macros)} macros, expected 32")
    if not macros:
        report(failures)
    width, height = sizes[MACRO]
    core_top = max(y for _, _, y, _ in macros.values()) + height
    core_bottom = min(y for _, _, y, _ in macros.values())
    core_left = min(x for _, x, _, _ in macros.values())
    core_right = die_width - core_left

    # MACRO FIELD
    columns = sorted({round(x, 3) for _, x, _, _ in macros.values()})
    bands = sorted({round(y, 3) for _, _, y, _ in macros.values()})
    check(len(columns) == 11, f"macros stand in {len(columns)} columns, expected 11")
    check(len(bands) == 3, f"macros stand in {len(bands)} rows, expected 3")
    check(abs(bands[0] - core_bottom) < 0.01 and abs(bands[-1] + height - core_top) < 0.01,
          "macro rows are not flush with the south and north core edges")
    for index, x in enumerate(columns):
        expected = "FN" if index % 2 == 0 else "N"
        for name, (_, macro_x, _, orient) in macros.items():
            if round(macro_x, 3) == x and orient != expected:
                failures.append(f"{name} is {orient}, column {index} wants {expected} so that its pins face its channel")
    for index in range(len(columns) - 1):
        gap = columns[index + 1] - columns[index] - width
        if index % 2 == 0:
            check(8.0 <= gap <= 12.0, f"pin channel after column {index} is {gap:.2f} um, expected about 10")
        else:
            check(abs(gap) < 0.01, f"columns {index} and {index + 1} do not abut back to back")
    field = columns[-1] + width - columns[0]
    check(field <= 0.8 * (die_width - 2 * core_left), f"macro field {field:.1f} um is wider than three quarters of the core")

    # KEEP-OUTS
    boxes = [(x, y, x + width, y + height) for _, x, y, _ in macros.values()]
    for name, (master, x, y, _) in components.items():
        if master == MACRO or master not in sizes or master.startswith(NOT_PLACED_CELLS):
            continue
        cell_width, cell_height = sizes[master]
        for left, bottom, right, top in boxes:
            if x < right + HALO_UM and x + cell_width > left - HALO_UM and y < top + HALO_UM and y + cell_height > bottom - HALO_UM:
                failures.append(f"{name} lies within {HALO_UM} um of a macro")
                break

    # UTILIZATION
    core_area = (core_right - core_left) * (core_top - core_bottom)
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values()
                    if master in sizes and not master.startswith(NOT_PLACED_CELLS))
    utilization = cell_area / core_area
    check(UTILIZATION - 0.02 <= utilization <= UTILIZATION + UTILIZATION_GROWTH,
          f"utilization {100 * utilization:.1f}% is off the {100 * UTILIZATION:.0f}% target")
    setting = re.search(r"set utilization ([0-9.]+)", Path(arguments.flow, "floorplan.tcl").read_text())
    check(setting and float(setting.group(1)) == UTILIZATION, "the floorplan's utilization setting is not 0.62")

    # PINS
    for name, (kind, layer, place) in pins.items():
        if kind == "supply":
            check(layer == "M9", f"supply pin {name} is on {layer}, expected M9")
            continue
        if place is None or layer is None:
            failures.append(f"pin {name} is not placed")
            continue
        check(int(layer[1:]) <= TOP_SIGNAL_LAYER, f"pin {name} is on {layer}, above M{TOP_SIGNAL_LAYER}")
        x, y = place
        side = "west" if x < 1 else "east" if x > die_width - 1 else "south" if y < 1 else "north"
        wanted = next((want for pattern, want in SIDES if re.match(pattern, name)), None)
        check(side == wanted, f"pin {name} is on the {side} edge, expected {wanted}")

    # ROUTING LAYERS
    setting = re.search(r"set_routing_layers -signal M(\d)-M(\d)", Path(arguments.flow, "place.tcl").read_text())
    check(setting and int(setting.group(2)) <= TOP_SIGNAL_LAYER, "signal routing is not held to M7")

    # PASS-THROUGH FLOPS
    for stage, share in (("first", 1 / 3), ("second", 2 / 3)):
        flops = [value for name, value in components.items() if re.match(rf"u_pass\.{stage}_stage\[", name)]
        check(len(flops) == 192, f"{len(flops)} {stage}-stage pass-through flops, expected 192")
        for _, x, y, _ in flops:
            if abs((x - core_left) / (core_right - core_left) - share) > 0.05:
                failures.append(f"a {stage}-stage pass-through flop stands at x = {x:.1f} um, away from {share:.2f} of the width")
                break

    # SCAN CHAINS
    # A chain may pass buffers and inverters that repair put on its wires.
    readers = {}
    outputs = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            readers.setdefault(net, []).append((inst, pin))
            if pin in ("QN", "Y"):
                outputs[inst] = net

    def behind_repeaters(net):
        found = []
        queue, seen = [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in readers.get(net, []):
                if pin == "A" and components.get(inst, ("",))[0].startswith(("BUF", "INV", "HB")):
                    queue.append(outputs.get(inst))
                else:
                    found.append((inst, pin))
        return found

    def next_flop(net):
        flops = [inst for inst, pin in behind_repeaters(net) if pin == "SI"]
        return flops[0] if len(flops) == 1 else None

    def reaches(net, end_pin):
        return ("PIN", end_pin) in behind_repeaters(net)

    port_nets = {pin: net for net, terms in nets.items() for inst, pin in terms if inst == "PIN"}
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH")}
    chained = set()
    for chain in range(CHAINS):
        end_pin = f"scan_out[{chain}]"
        net = port_nets.get(f"scan_in[{chain}]")
        last = None
        flop = next_flop(net)
        while flop is not None and flop not in chained:
            chained.add(flop)
            last = flop
            net = outputs.get(flop)
            if reaches(net, end_pin):
                break
            flop = next_flop(net)
        check(last is not None and reaches(outputs.get(last), end_pin),
              f"scan chain {chain} does not run from scan_in to scan_out")
        check(last is None or "meta_stage" not in last, f"scan chain {chain} ends on the synchronizer stage {last}")
    check(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are on no chain")

    report(failures)


def report(failures):
    for failure in failures:
        print(f"check_floorplan: {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
