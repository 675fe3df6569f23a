#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

import numpy as np

REACH_UM = 25.0
HALO_UM = 1.0
STEP_UM = 0.5
CLOCK_PORT = "clk_smp"
CHAINS = 16
NOT_PLACED_CELLS = ("TAPCELL", "FILLER", "DECAP")
REPEATERS = ("BUF", "INV", "HB")
MASTER_SUFFIX = "_ASAP7_75t_R"
MODULE = {
    "inv_0": "INVx2",
    "inv_1": "INVx2",
    "nand2_0": "NAND2x1",
    "nand2_1": "NAND2x1",
    "nor2_0": "NOR2x1",
    "nor2_1": "NOR2x1",
    "aoi21": "AOI21x1",
    "oai21": "OAI21x1",
    "xor2": "XOR2x1",
    "buf": "BUFx2",
    "flop_0": "SDFHx1",
    "flop_1": "SDFHx1",
    "tielo": "TIELOx1",
    "tiehi": "TIEHIx1",
}
TIES = {"tielo": ("L", "tie_lo"), "tiehi": ("H", "tie_hi")}
FLOP_CLOCK = "CLK"


def fail(message):
    print(f"spare_check: FAIL: {message}")
    sys.exit(1)


# SPARE LIST
def read_spares(path):
    spares = {}
    modules = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        fail(f"{path} does not begin with its comment line")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        match = re.fullmatch(r"(spare_\d{3})_(\w+)", words[0]) if len(words) == 3 else None
        if not match or match.group(1) != words[2]:
            fail(f"{path} line {number} is not 'NAME MASTER MODULE': {line!r}")
        name, master, module = words
        kind = match.group(2)
        if kind not in MODULE or master != MODULE[kind] + MASTER_SUFFIX:
            fail(f"{path} line {number}: {name} {master} is no cell of a spare module")
        if name in spares:
            fail(f"{path} line {number}: {name} is listed twice")
        spares[name] = (master, module, kind)
        modules.setdefault(module, []).append(name)
    if not spares:
        fail(f"{path} lists no spare")
    return spares, modules


# LIBRARY
def lef_data(paths):
    sizes = {}
    blocks = set()
    sites = {}
    for path in paths:
        name = None
        site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, site = words[1], None
            elif words[:1] == ["SITE"] and len(words) == 2 and name is None:
                site = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] in (name, site):
                name, site = None, None
            elif words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                if name:
                    sizes[name] = size
                elif site:
                    sites[site] = size
            elif words[:2] == ["CLASS", "BLOCK"] and name:
                blocks.add(name)
    return sizes, blocks, sites


def liberty_pins(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_text in re.split(r"\n\s*cell \(", text)[1:]:
            cell = cell_text[:cell_text.index(")")].strip('"')
            pins = cells.setdefault(cell, {})
            for pin_text in re.split(r"\n\s*pin \(", cell_text)[1:]:
                pin = pin_text[:pin_text.index(")")].strip('"')
                direction = re.search(r"\n\s*direction : (\w+)", pin_text)
                if direction:
                    pins[pin] = direction.group(1)
    return cells


# DEF
def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        fail(f"the DEF has no {name} section")
    return text[start:end]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} gives no distance units")
    units = float(units.group(1))
    rows = [(int(x), int(y), int(count), int(step), site)
            for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not rows:
        fail(f"{path} has no rows")

    components = {}
    for statement in section(text, "COMPONENTS").split(";")[1:-1]:
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if place:
            components[name] = (master, float(place.group(2)) / units, float(place.group(3)) / units, place.group(4))
        else:
            components[name] = (master, None, None, None)

    terms = {}
    pin_net = {}
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split()[0].replace("\\", "")
        # The connections come before the first option, whose points look alike.
        connections = re.split(r"\s\+\s", block, maxsplit=1)[0]
        found = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        terms[name] = found
        for inst, pin in found:
            pin_net[(inst, pin)] = name
    return units, rows, components, terms, pin_net


def core_box(rows, units, sites):
    heights = []
    for _, _, _, _, site in rows:
        if site not in sites:
            fail(f"row site {site} has no size in the LEF files")
        heights.append(sites[site][1])
    left = min(x for x, *_ in rows) / units
    bottom = min(y for _, y, *_ in rows) / units
    right = max(x + count * step for x, _, count, step, _ in rows) / units
    top = max(y / units + height for (_, y, *_), height in zip(rows, heights))
    return left, bottom, right, top


def footprint(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def manhattan_to_boxes(points_x, points_y, boxes):
    left, bottom, right, top = (np.array(column)[None, :] for column in zip(*boxes))
    dx = np.maximum(np.maximum(left - points_x[:, None], points_x[:, None] - right), 0.0)
    dy = np.maximum(np.maximum(bottom - points_y[:, None], points_y[:, None] - top), 0.0)
    return dx + dy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.spares, *arguments.lef, *arguments.lib]:
        if not Path(path).is_file():
            fail(f"{path} is missing")
    spares, modules = read_spares(arguments.spares)
    sizes, blocks, sites = lef_data(arguments.lef)
    cell_pins = liberty_pins(arguments.lib)
    units, rows, components, terms, pin_net = read_def(arguments.def_file)
    core = core_box(rows, units, sites)

    failures = []

    def miss(found, message):
        if found:
            shown = ", ".join(found[:3]) + (", ..." if len(found) > 3 else "")
            failures.append(f"{message}: {len(found)} ({shown})")

    def master_of(inst):
        return components[inst][0] if inst in components else None

    def pins_of(master, direction):
        return sorted(pin for pin, way in cell_pins.get(master, {}).items() if way == direction)

    for master in {master for master, *_ in spares.values()}:
        if not pins_of(master, "input") and not master.startswith("TIE"):
            fail(f"{master} has no input pin in the Liberty files")
        if not pins_of(master, "output"):
            fail(f"{master} has no output pin in the Liberty files")

    # LISTED SPARES
    missing = [name for name in spares if name not in components]
    other_master = [f"{name} is {master_of(name)}" for name, (master, *_) in spares.items()
                    if name in components and master_of(name) != master]
    unplaced = [name for name in spares if name in components and components[name][1] is None]
    unlisted = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    miss(missing, "listed spares missing from the DEF")
    miss(other_master, "listed spares with another master")
    miss(unplaced, "listed spares not placed")
    miss(unlisted, "instances named spare_* that are not listed")

    whole = {}
    incomplete = []
    for module, names in sorted(modules.items()):
        kinds = {spares[name][2] for name in names}
        present = all(name in components and master_of(name) == spares[name][0] and components[name][1] is not None
                      for name in names)
        if kinds == set(MODULE) and len(names) == len(MODULE) and present:
            whole[module] = names
        else:
            incomplete.append(module)
    miss(incomplete, f"modules without all {len(MODULE)} cells placed")

    counted = [name for name, (master, *_) in components.items() if not master.startswith(NOT_PLACED_CELLS)]
    spare_count = sum(1 for name in counted if name in spares)
    design_count = len(counted) - spare_count
    kinds = Counter(master_of(name) for name in spares if name in components)
    print(f"spare_check: {spare_count} spares in {len(whole)} whole modules of {len(modules)} listed, "
          f"{100 * spare_count / len(counted):.2f}% of {len(counted):,} placed cells "
          f"({design_count:,} of the design; taps, fill and decaps aside)")
    print("spare_check: kinds " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())))

    # GRID
    # Free points are the core without the macros and their halo, sampled every
    # STEP_UM; a point's distance is the Manhattan distance to the nearest
    # whole module's bounding box, which holds the outlines of its cells.
    if not whole:
        fail("no whole spare module, so the grid rule cannot be measured")
    left, bottom, right, top = core
    macros = [footprint(value, sizes) for value in components.values() if value[0] in blocks and value[1] is not None]
    xs = np.arange(left, right + STEP_UM / 2, STEP_UM)
    ys = np.arange(bottom, top + STEP_UM / 2, STEP_UM)
    points_x, points_y = (grid.ravel() for grid in np.meshgrid(xs, ys))
    free = np.ones(points_x.shape, dtype=bool)
    for macro_left, macro_bottom, macro_right, macro_top in macros:
        free &= ~((points_x > macro_left - HALO_UM) & (points_x < macro_right + HALO_UM)
                  & (points_y > macro_bottom - HALO_UM) & (points_y < macro_top + HALO_UM))
    points_x, points_y = points_x[free], points_y[free]
    if not len(points_x):
        fail("the core has no free point")
    module_boxes = []
    spread = 0.0
    for module, names in sorted(whole.items()):
        outlines = [footprint(components[name], sizes) for name in names]
        box = (min(o[0] for o in outlines), min(o[1] for o in outlines), max(o[2] for o in outlines), max(o[3] for o in outlines))
        module_boxes.append((module, box))
        spread = max(spread, box[2] - box[0] + box[3] - box[1])
    nearest = np.empty(len(points_x))
    nearest_module = np.empty(len(points_x), dtype=int)
    for start in range(0, len(points_x), 20000):
        chunk = slice(start, start + 20000)
        distances = manhattan_to_boxes(points_x[chunk], points_y[chunk], [box for _, box in module_boxes])
        nearest[chunk] = distances.min(axis=1)
        nearest_module[chunk] = distances.argmin(axis=1)
    worst = int(nearest.argmax())
    worst_distance = float(nearest[worst])
    far = int((nearest > REACH_UM).sum())
    print(f"spare_check: grid: {len(points_x):,} free points of the {right - left:.2f} x {top - bottom:.2f} um core "
          f"every {STEP_UM} um, farthest {worst_distance:.2f} um from a whole module's box at "
          f"({points_x[worst]:.2f}, {points_y[worst]:.2f}) um (module {module_boxes[nearest_module[worst]][0]}), "
          f"limit {REACH_UM:.0f} um; widest module {spread:.2f} um in x plus y")
    if far:
        failures.append(f"{far} free points lie farther than {REACH_UM:.0f} um from a whole module, "
                        f"the farthest {worst_distance:.2f} um at ({points_x[worst]:.2f}, {points_y[worst]:.2f}) um")

    # TIES
    # Every input but a flop's clock sits on its module's tie nets, and these
    # nets reach the module's cells alone.
    off_tie = []
    no_net = []
    tie_outputs = []
    tie_reach = []
    tied = 0
    for name, (master, module, kind) in sorted(spares.items()):
        if name not in components or master_of(name) != master:
            continue
        module_nets = {f"{module}_{net}" for _, net in TIES.values()}
        if kind in TIES:
            pin, net = TIES[kind]
            if pin_net.get((name, pin)) != f"{module}_{net}":
                tie_outputs.append(f"{name} {pin} on {pin_net.get((name, pin))}")
            continue
        for pin in pins_of(master, "input"):
            if master.startswith("SDFH") and pin == FLOP_CLOCK:
                continue
            net = pin_net.get((name, pin))
            if net is None:
                no_net.append(f"{name} {pin}")
            elif net not in module_nets:
                off_tie.append(f"{name} {pin} on {net}")
            else:
                tied += 1
    for module in modules:
        for _, net in TIES.values():
            strangers = [f"{inst} {pin}" for inst, pin in terms.get(f"{module}_{net}", [])
                         if inst not in spares or spares[inst][1] != module]
            tie_reach.extend(f"{module}_{net} reaches {stranger}" for stranger in strangers)
    print(f"spare_check: ties: {tied} spare inputs on their module's tie nets, {len(off_tie)} off them, "
          f"{len(no_net)} without a net, {len(tie_reach)} tie net loads outside their module")
    miss(off_tie, "spare inputs off their module's tie nets")
    miss(no_net, "spare inputs without a net")
    miss(tie_outputs, "tie cells off their module's tie net")
    miss(tie_reach, "tie nets that reach beyond their module")

    # OUTPUTS
    driving = []
    for name, (master, _, kind) in sorted(spares.items()):
        if name not in components or kind in TIES:
            continue
        for pin in pins_of(master, "output"):
            net = pin_net.get((name, pin))
            if net is not None and len(terms[net]) > 1:
                driving.append(f"{name} {pin} drives {net}")
    print(f"spare_check: outputs: {len(driving)} spare outputs drive a load")
    miss(driving, "spare outputs that drive a load")

    # CLOCKS
    # A spare flop's clock pin reaches the clk_smp port through buffers and
    # inverters alone; on the placed layout it sits on the port's net itself.
    def clock_path(net):
        hops = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            ports = [pin for inst, pin in terms.get(net, []) if inst == "PIN"]
            if CLOCK_PORT in ports:
                return hops, None
            if ports:
                return None, f"reaches the port {ports[0]}"
            drivers = [(inst, pin) for inst, pin in terms.get(net, [])
                       if cell_pins.get(master_of(inst), {}).get(pin) == "output"]
            if len(drivers) != 1:
                return None, f"{net} has {len(drivers)} drivers"
            inst = drivers[0][0]
            master = master_of(inst)
            if master.startswith("ICG"):
                return None, f"passes the clock gate {inst}"
            if not master.startswith(REPEATERS):
                return None, f"passes {master} {inst}"
            net = pin_net.get((inst, "A"))
            hops += 1
        return None, "has no net" if net is None else f"loops at {net}"

    flops = [name for name, (master, *_) in spares.items() if master.startswith("SDFH") and name in components]
    depths = Counter()
    unclocked = []
    for flop in sorted(flops):
        hops, problem = clock_path(pin_net.get((flop, FLOP_CLOCK)))
        if problem:
            unclocked.append(f"{flop} CLK {problem}")
        else:
            depths[hops] += 1
    shown = ", ".join(f"{count} through {hops} repeaters" for hops, count in sorted(depths.items()))
    print(f"spare_check: clocks: {sum(depths.values())} of {len(flops)} spare flops on the {CLOCK_PORT} tree"
          + (f" ({shown})" if shown else ""))
    miss(unclocked, f"spare flops whose clock is not on the {CLOCK_PORT} tree")

    # SCAN CHAINS
    # Each chain is followed from its scan_in port through repeaters and the
    # flops' SI pins, as the stitch links it.
    def next_flops(net):
        found = []
        queue, seen = [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in terms.get(net, []):
                master = master_of(inst) or ""
                if pin == "A" and master.startswith(REPEATERS):
                    queue.append(pin_net.get((inst, "Y")))
                elif pin == "SI" and master.startswith("SDFH"):
                    found.append(inst)
        return found

    scan_ports = {pin: net for net, found in terms.items() for inst, pin in found if inst == "PIN" and pin.startswith("scan_in")}
    if len(scan_ports) != CHAINS:
        fail(f"the DEF has {len(scan_ports)} scan_in ports, expected {CHAINS}")
    chained = set()
    for port, net in sorted(scan_ports.items()):
        queue = next_flops(net)
        while queue:
            flop = queue.pop()
            if flop in chained:
                continue
            chained.add(flop)
            queue.extend(next_flops(pin_net.get((flop, "QN"))))
    if not chained:
        fail("no flop is found on any scan chain")
    on_chains = sorted(name for name in chained if name in spares)
    print(f"spare_check: chains: {len(chained):,} flops on {CHAINS} chains, {len(on_chains)} of them spares")
    miss(on_chains, "spares on a scan chain")

    for failure in failures:
        print(f"spare_check: {failure}")
    print(f"spare_check: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
