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

# RELEASE 1.3 SLOT
SQUARE_DIE = (235.440, 237.600)
SQUARE_MARGIN = 2.16
SQUARE_SIDES = [
    (r"(out_|pass_in)", "north"),
    (r"(rx_|pass_out)", "south"),
    (r"tx_", "west"),
    (r"(clk_|rst_|cfg_|scan_|test_mode)", "east"),
]
SQUARE_PIN_LAYERS = {"north": ("M5", "M7"), "south": ("M5", "M7"), "west": ("M4", "M6"), "east": ("M4", "M6")}
PASS_BITS = 192
TIE_CELLS = ("TIELO", "TIEHI")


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


def lef_sites(paths):
    sites = {}
    for path in paths:
        for name, body in re.findall(r"^SITE (\S+)\s*$(.*?)^END \1", Path(path).read_text(), re.M | re.S):
            size = re.search(r"SIZE (\S+) BY (\S+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sites


def read_spares(path):
    spares = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 3:
            problems.append(f"line {number} of {path} is not NAME MASTER MODULE")
            continue
        if words[0] in spares:
            problems.append(f"spare {words[0]} is listed twice")
        spares[words[0]] = (words[1], words[2])
    if not spares:
        problems.append(f"{path} lists no spare")
    return spares, problems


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
    rows = []
    for site, x, y, across, up, step_x, step_y in re.findall(
            r"ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text):
        rows.append((site, float(x) / units, float(y) / units, int(across), int(up), float(step_x) / units, float(step_y) / units))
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
    parser.add_argument("--floorplan", choices=("wide", "square"), default="wide")
    parser.add_argument("--spares")
    arguments = parser.parse_args()
    square = arguments.floorplan == "square"

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    for path in [arguments.def_file, *arguments.lef, *arguments.lib, *filter(None, [arguments.spares])]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: FAIL, {path} is missing")
    sizes = lef_sizes(arguments.lef)
    die, components, pins, nets, rows = read_def(arguments.def_file)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    spares = {}
    if arguments.spares:
        spares, problems = read_spares(arguments.spares)
        failures.extend(problems)

    # OUTLINE
    macros = {name: value for name, value in components.items() if value[0] == MACRO}
    if square:
        check(abs(die_width - SQUARE_DIE[0]) < 0.001 and abs(die_height - SQUARE_DIE[1]) < 0.001,
              f"die {die_width:.3f} x {die_height:.3f} um is not the slot's {SQUARE_DIE[0]:.3f} x {SQUARE_DIE[1]:.3f} um")
        sites = lef_sites(arguments.lef)
        if not rows or any(site not in sites for site, *_ in rows):
            failures.append("the DEF has no rows, or rows of a site that no LEF file defines")
            report(failures)
        core_left = min(x for _, x, _, _, _, _, _ in rows)
        core_bottom = min(y for _, _, y, _, _, _, _ in rows)
        core_right = max(x + (across - 1) * step_x + sites[site][0] for site, x, _, across, _, step_x, _ in rows)
        core_top = max(y + (up - 1) * step_y + sites[site][1] for site, _, y, _, up, _, step_y in rows)
        inset = (die[0] + SQUARE_MARGIN, die[1] + SQUARE_MARGIN, die[2] - SQUARE_MARGIN, die[3] - SQUARE_MARGIN)
        check(all(abs(edge - want) < 0.001 for edge, want in zip((core_left, core_bottom, core_right, core_top), inset)),
              f"core rows span ({core_left:.3f}, {core_bottom:.3f}) to ({core_right:.3f}, {core_top:.3f}) um, "
              f"not the die less a {SQUARE_MARGIN} um margin")
    else:
        aspect = die_width / die_height
        check(1.6 <= aspect <= 2.4, f"outline {die_width:.1f} x {die_height:.1f} um is not about 2:1")
    check(len(macros) == 32, f"{len(macros)} macros, expected 32")
    if not macros:
        report(failures)
    width, height = sizes[MACRO]
    if not square:
        core_top = max(y for _, _, y, _ in macros.values()) + height
        core_bottom = min(y for _, _, y, _ in macros.values())
        core_left = min(x for _, x, _, _ in macros.values())
        core_right = die_width - core_left

    # MACRO FIELD
    columns = sorted({round(x, 3) for _, x, _, _ in macros.values()})
    bands = sorted({round(y, 3) for _, _, y, _ in macros.values()})
    if square:
        check(len(columns) == 8, f"macros stand in {len(columns)} columns, expected 8")
        check(len(bands) == 4, f"macros stand in {len(bands)} rows, expected 4")
        slots = {(round(x, 3), round(y, 3)) for _, x, y, _ in macros.values()}
        check(len(slots) == len(macros), f"{len(macros) - len(slots)} macros share a place with another macro")
    else:
        check(len(columns) == 11, f"macros stand in {len(columns)} columns, expected 11")
        check(len(bands) == 3, f"macros stand in {len(bands)} rows, expected 3")
    check(abs(bands[0] - core_bottom) < 0.01 and abs(bands[-1] + height - core_top) < 0.01,
          "macro rows are not flush with the south and north core edges")
    for index, x in enumerate(columns):
        expected = "FN" if index % 2 == 0 else "N"
        for name, (_, macro_x, _, orient) in macros.items():
            if round(macro_x, 3) != x:
                continue
            if square and orient not in ("N", "FN"):
                failures.append(f"{name} is {orient}, turned, while the macro may only be mirrored")
            elif orient != expected:
                failures.append(f"{name} is {orient}, column {index} wants {expected} so that its pins face its channel")
    if square:
        # Columns 0 to 3 form the west field and 4 to 7 the east one, each
        # two pairs of columns; the gap after column 3 is the logic region.
        logic_region = None
        if len(columns) == 8:
            check(abs(columns[0] - core_left) < 0.01, "the west macro field does not start at the west core edge")
            check(abs(columns[-1] + width - core_right) < 0.01, "the east macro field does not end at the east core edge")
            logic_region = columns[4] - columns[3] - width
            for index in (0, 1, 2, 4, 5, 6):
                gap = columns[index + 1] - columns[index] - width
                if index % 2 == 0:
                    check(8.0 <= gap <= 12.0, f"pin channel after column {index} is {gap:.2f} um, expected about 10")
                else:
                    check(abs(gap) < 0.01, f"columns {index} and {index + 1} do not abut back to back")
    else:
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
    # Listed spares are counted apart from the design's cells.
    core_area = (core_right - core_left) * (core_top - core_bottom)
    cell_area = sum(sizes[master][0] * sizes[master][1] for name, (master, *_) in components.items()
                    if master in sizes and not master.startswith(NOT_PLACED_CELLS) and name not in spares)
    spare_area = sum(sizes[master][0] * sizes[master][1] for name, (master, *_) in components.items()
                     if master in sizes and name in spares)
    utilization = cell_area / core_area
    check(UTILIZATION - 0.02 <= utilization <= UTILIZATION + UTILIZATION_GROWTH,
          f"utilization {100 * utilization:.1f}% is off the {100 * UTILIZATION:.0f}% target")
    if square:
        logic = "unknown" if logic_region is None else f"{logic_region:.2f} um"
        print(f"check_floorplan: die {die_width:.3f} x {die_height:.3f} um, {len(macros)} macros in {len(columns)} columns "
              f"and {len(bands)} rows, logic region {logic}, utilization {100 * utilization:.2f}% "
              f"with {spare_area:.1f} um2 of listed spares apart")
    else:
        check(abs(die_width - FROZEN_DIE[0]) < 0.001 and abs(die_height - FROZEN_DIE[1]) < 0.001,
              f"die {die_width:.3f} x {die_height:.3f} um is not the frozen outline {FROZEN_DIE[0]} x {FROZEN_DIE[1]} um")

    # PINS
    adrift = []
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
        if square and side == "north" and y < die_height - 1:
            adrift.append(f"{name} at ({x:.3f}, {y:.3f}) um")
            continue
        wanted = next((want for pattern, want in (SQUARE_SIDES if square else SIDES) if re.match(pattern, name)), None)
        check(side == wanted, f"pin {name} is on the {side} edge, expected {wanted}")
        if square:
            check(layer in SQUARE_PIN_LAYERS[side],
                  f"pin {name} on the {side} edge is on {layer}, expected {' or '.join(SQUARE_PIN_LAYERS[side])}")

    check(not adrift, f"{len(adrift)} pins are on no die edge, such as {adrift[:1]}")

    # The bus crosses the west field from north to south, each bit in line.
    if square and len(columns) == 8:
        field_left, field_right = columns[0], columns[3] + width
        crooked = []
        outside = []
        for bit in range(PASS_BITS):
            ends = [pins.get(f"{port}[{bit}]", (None, None, None))[2] for port in ("pass_in", "pass_out")]
            if None in ends or abs(ends[0][0] - ends[1][0]) >= 0.001:
                crooked.append(f"pass_in[{bit}]")
            elif not field_left <= ends[0][0] <= field_right:
                outside.append(f"pass_in[{bit}]")
        check(not crooked, f"{len(crooked)} pass_in pins are not in line with their pass_out pins, such as {crooked[:1]}")
        check(not outside, f"{len(outside)} pass_in and pass_out pairs lie outside the west field, such as {outside[:1]}")

    # ROUTING LAYERS
    setting = re.search(r"set_routing_layers -signal M(\d)-M(\d)", Path(arguments.flow, "place.tcl").read_text())
    check(setting and int(setting.group(2)) <= TOP_SIGNAL_LAYER, "signal routing is not held to M7")

    # PASS-THROUGH FLOPS
    if square:
        # The first stage stands in the west field's north channel and the
        # second in its south channel, whole cells within the channel.
        if len(columns) == 8 and len(bands) == 4:
            field_left, field_right = columns[0], columns[3] + width
            channels = {"first": ("north", bands[2] + height, bands[3]), "second": ("south", bands[0] + height, bands[1])}
            for stage, (channel, bottom, top) in channels.items():
                flops = [(name, value) for name, value in components.items() if re.match(rf"u_pass\.{stage}_stage\[", name)]
                check(len(flops) == PASS_BITS, f"{len(flops)} {stage}-stage pass-through flops, expected {PASS_BITS}")
                strays = []
                for name, (master, x, y, _) in flops:
                    flop_width, flop_height = sizes[master]
                    if x < field_left - 0.001 or x + flop_width > field_right + 0.001 \
                            or y < bottom - 0.001 or y + flop_height > top + 0.001:
                        strays.append(f"{name} at ({x:.3f}, {y:.3f}) um")
                check(not strays, f"{len(strays)} {stage}-stage pass-through flops lie outside the west field's "
                                  f"{channel} channel, such as {strays[:1]}")
        else:
            failures.append("pass-through stages not checked, since the macros do not form 8 columns and 4 rows")
    else:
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
    chain_nets = set()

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
        chain_nets.update(seen)
        return found

    def next_flop(net):
        flops = [inst for inst, pin in behind_repeaters(net) if pin == "SI"]
        return flops[0] if len(flops) == 1 else None

    def reaches(net, end_pin):
        return ("PIN", end_pin) in behind_repeaters(net)

    port_nets = {pin: net for net, terms in nets.items() for inst, pin in terms if inst == "PIN"}
    scan_flops = {name for name, (master, *_) in components.items() if master.startswith("SDFH") and name not in spares}
    cells = liberty_pins(arguments.lib)
    known, drivers, pin_nets = reset_known(components, nets, cells)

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
    check(chained - spares.keys() == scan_flops, f"{len(scan_flops - chained)} scan flops are on no chain")
    check(max(lengths[:-1]) - min(lengths[:-1]) <= 1, f"clk_smp chains are not balanced ({min(lengths[:-1])} to {max(lengths[:-1])} flops)")
    print(f"check_floorplan: chains of {min(lengths[:-1])} to {max(lengths[:-1])} flops on clk_smp and {lengths[-1]} on clk_cfg, "
          f"{len(known - spares.keys())} flops set by reset")

    # SPARES
    # A spare's inputs hang on the tie nets of listed tie cells, a flop's clock
    # on the clk_smp tree, and only a tie cell's output has a net.
    if arguments.spares:
        present = [name for name in spares if name in components]
        missing = [name for name in spares if name not in components]
        check(not missing, f"{len(missing)} listed spares are missing from the DEF, such as {missing[:1]}")
        mismatched = [f"{name} ({components[name][0]}, listed as {spares[name][0]})" for name in present
                      if components[name][0] != spares[name][0]]
        check(not mismatched, f"{len(mismatched)} listed spares have another master in the DEF, such as {mismatched[:1]}")
        ties = {name for name in present if components[name][0].startswith(TIE_CELLS)}
        unknown, loads, untied, unclocked, on_chain = [], [], [], [], []
        for name in present:
            master = components[name][0]
            if master not in cells:
                unknown.append(name)
                continue
            connected = pin_nets.get(name, {})
            for pin, (direction, _) in cells[master].items():
                net = connected.get(pin)
                if direction == "output" and net is not None:
                    others = [(inst, other) for inst, other in nets[net] if inst != name]
                    if name not in ties or not all(inst in spares and inst not in ties and other != "CLK" for inst, other in others):
                        loads.append(f"{name} {pin} on {net}")
                elif direction == "input" and pin == "CLK" and master.startswith("SDFH"):
                    if clock_port(name) != "clk_smp":
                        unclocked.append(name)
                elif direction == "input":
                    driver = drivers.get(net, (None,))[0]
                    if driver not in ties:
                        untied.append(f"{name} {pin} on {net} from {driver}")
            if name in chained or connected.get("SI") in chain_nets or connected.get("QN") in chain_nets:
                on_chain.append(name)
        check(not unknown, f"{len(unknown)} listed spares have no cell in the Liberty files, such as {unknown[:1]}")
        check(not loads, f"{len(loads)} spare outputs drive a load, such as {loads[:1]}")
        check(not untied, f"{len(untied)} spare inputs are off a spare tie net, such as {untied[:1]}")
        check(not unclocked, f"{len(unclocked)} spare flops are not clocked from clk_smp, such as {unclocked[:1]}")
        check(not on_chain, f"{len(on_chain)} spares sit on a scan chain, such as {on_chain[:1]}")
        modules = {module for _, module in spares.values()}
        spare_flops = [name for name in present if components[name][0].startswith("SDFH")]
        print(f"check_floorplan: {len(spares)} listed spares in {len(modules)} modules passed over, "
              f"{len(spare_flops)} of them scan flops")

    report(failures)


def report(failures):
    for failure in failures:
        print(f"check_floorplan: {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
