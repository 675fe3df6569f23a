#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

UTILIZATION = 0.62
UTILIZATION_GROWTH = 0.08
FROZEN_DIE = (346.032, 162.000)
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
HELD_LOW = ("rst_smp_n", "rst_cfg_n", "scan_en", "test_mode")
RESET_CYCLES = 8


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
        # Connections come before the wiring, whose points look alike.
        connections = re.split(r"\s\+\s", block)[0]
        nets[name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    rows = re.findall(r"ROW \S+ \S+ (\d+) (\d+)", text)
    return die, components, pins, nets, rows


# CELL FUNCTIONS
def liberty_pins(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_text in re.split(r"\n\s*cell \(", text)[1:]:
            name = cell_text[:cell_text.index(")")]
            pins = {}
            for pin_text in re.split(r"\n\s*pin \(", cell_text)[1:]:
                pin = pin_text[:pin_text.index(")")]
                direction = re.search(r"\n\s*direction : (\w+)", pin_text)
                function = re.search(r'\n\s*function : "([^"]*)"', pin_text)
                pins[pin] = (direction.group(1) if direction else None, function.group(1) if function else None)
            cells[name] = pins
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            result = f"(1 ^ {operand()})"
        elif token == "(":
            result = disjunction()
            take()
        elif token in ("0", "1"):
            result = token
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(1 ^ {result})"
        return result

    def exclusive():
        result = operand()
        while peek() == "^":
            take()
            result = f"({result} ^ {operand()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    expression = disjunction()
    inputs = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    return inputs, eval(f"lambda v: {expression}")


def evaluate(function, values):
    inputs, body = function
    unknown = [name for name in inputs if values.get(name) is None]
    if len(unknown) > 6:
        return None
    results = set()
    for trial in itertools.product((0, 1), repeat=len(unknown)):
        known = {name: values.get(name) for name in inputs}
        known.update(zip(unknown, trial))
        results.add(body(known))
        if len(results) > 1:
            return None
    return results.pop()


# RESET VALUES
# Both reset pins and the scan controls are held low and the netlist is run
# for eight clock cycles in three-valued logic. A flop is set by reset once its
# D input is known and every clock gate before it is open.
def reset_known(components, nets, cells):
    values = {}
    readers = {}
    drivers = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            readers.setdefault(net, []).append((inst, pin))
            if inst == "PIN":
                if pin in HELD_LOW:
                    values[net] = 0
                continue
            direction = cells.get(components.get(inst, ("",))[0], {}).get(pin, (None,))[0]
            if direction == "output":
                drivers[net] = (inst, pin)
    pin_nets = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_nets.setdefault(inst, {})[pin] = net
    functions = {}
    for master, pins in cells.items():
        for pin, (direction, function) in pins.items():
            if direction == "output" and function and not master.startswith(("SDFH", "DFF", "ICG")):
                functions[(master, pin)] = compile_function(function)

    def settle(queue):
        while queue:
            net = queue.pop()
            for inst, _ in readers.get(net, []):
                if inst == "PIN":
                    continue
                master = components[inst][0]
                inputs = {pin: values.get(pin_net) for pin, pin_net in pin_nets[inst].items()}
                for pin, out_net in pin_nets[inst].items():
                    function = functions.get((master, pin))
                    if function is None or values.get(out_net) is not None:
                        continue
                    value = evaluate(function, inputs)
                    if value is not None:
                        values[out_net] = value
                        queue.append(out_net)

    for (inst, pin) in set(drivers.values()):
        function = functions.get((components[inst][0], pin))
        if function is not None and not function[0]:
            values[pin_nets[inst][pin]] = function[1]({})
    settle(list(values))

    def clock_open(net):
        while net in drivers:
            inst, _ = drivers[net]
            master = components[inst][0]
            pins = pin_nets[inst]
            if master.startswith("ICG"):
                if values.get(pins.get("ENA")) != 1 and values.get(pins.get("SE")) != 1:
                    return False
                net = pins.get("CLK")
            else:
                net = pins.get("A")
        return True

    flops = [name for name, (master, *_) in components.items() if master.startswith("SDFH")]
    known = set()
    for _ in range(RESET_CYCLES):
        updates = {}
        for flop in flops:
            if flop in known:
                continue
            pins = pin_nets.get(flop, {})
            select = values.get(pins.get("SE"))
            data = values.get(pins.get("SI" if select == 1 else "D"))
            if select in (0, 1) and data is not None and clock_open(pins.get("CLK")):
                updates[flop] = data
        for flop, data in updates.items():
            known.add(flop)
            if "QN" in pin_nets[flop]:
                values[pin_nets[flop]["QN"]] = 1 - data
        settle([pin_nets[flop]["QN"] for flop in updates if "QN" in pin_nets[flop]])
    return known, drivers, pin_nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--lib", nargs="+", required=True)
    arguments = parser.parse_args()

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    for path in [arguments.def_file, *arguments.lef, *arguments.lib]:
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
    check(abs(die_width - FROZEN_DIE[0]) < 0.001 and abs(die_height - FROZEN_DIE[1]) < 0.001,
          f"die {die_width:.3f} x {die_height:.3f} um is not the frozen outline {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")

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
    known, drivers, pin_nets = reset_known(components, nets, liberty_pins(arguments.lib))

    def clock_port(flop):
        net = pin_nets.get(flop, {}).get("CLK")
        while net in drivers:
            inst, _ = drivers[net]
            net = pin_nets[inst].get("CLK" if components[inst][0].startswith("ICG") else "A")
        return next((pin for inst, pin in nets.get(net, []) if inst == "PIN"), None)

    chained = set()
    lengths = []
    for chain in range(CHAINS):
        end_pin = f"scan_out[{chain}]"
        net = port_nets.get(f"scan_in[{chain}]")
        members = []
        flop = next_flop(net)
        while flop is not None and flop not in chained:
            chained.add(flop)
            members.append(flop)
            net = outputs.get(flop)
            if reaches(net, end_pin):
                break
            flop = next_flop(net)
        last = members[-1] if members else None
        lengths.append(len(members))
        check(last is not None and reaches(outputs.get(last), end_pin),
              f"scan chain {chain} does not run from scan_in to scan_out")
        check(last is None or "meta_stage" not in last, f"scan chain {chain} ends on the synchronizer stage {last}")
        check(last is None or last in known, f"scan chain {chain} ends on {last}, which reset does not set")
        clock = "clk_cfg" if chain == CHAINS - 1 else "clk_smp"
        strays = [flop for flop in members if clock_port(flop) != clock]
        check(not strays, f"scan chain {chain} holds {len(strays)} flops not on {clock}, such as {strays[:1]}")
    check(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are on no chain")
    check(max(lengths[:-1]) - min(lengths[:-1]) <= 1, f"clk_smp chains are not balanced ({min(lengths[:-1])} to {max(lengths[:-1])} flops)")
    print(f"check_floorplan: chains of {min(lengths[:-1])} to {max(lengths[:-1])} flops on clk_smp and {lengths[-1]} on clk_cfg, "
          f"{len(known)} flops set by reset")

    report(failures)


def report(failures):
    for failure in failures:
        print(f"check_floorplan: {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
