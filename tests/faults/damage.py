#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Every path is relative, so that a fault only ever touches the build folder
# of the copy it runs in.
LAST_DEF = Path("build/flow/10_eco.def")
LAST_GDS = Path("build/flow/10_eco.gds")
PLACED_DEF = Path("build/flow/7_place.def")
NETLIST = Path("build/checks/netlist.v")
REPORTS = Path("build/flow/reports")
BAD_REPORTS = Path("tests/cases/route_check")
LOGIC_CELL = re.compile(r"^(\s*- \S+ )((?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_[RL]( )", re.M)
SCAN_FLOP = re.compile(r"^ SDFH\w+ (\\\S+ |\w+) \((.*?)\);", re.M | re.S)
UNRESET_FLOP = re.compile(r"^ SDFH\w+ \\u_delay_line\.g_bank\[0\]\.u_sram\.read_data\[0\]\S*\s+\((.*?)\);", re.M | re.S)


def fail(message):
    sys.exit(f"damage: {message}")


# VT REPORT
def slvt_def():
    text = LAST_DEF.read_text()
    match = LOGIC_CELL.search(text)
    if not match:
        fail(f"{LAST_DEF} has no RVT or LVT logic cell")
    swapped = f"{match.group(1)}{match.group(2)}_ASAP7_75t_SL{match.group(3)}"
    LAST_DEF.write_text(text[:match.start()] + swapped + text[match.end():])
    print(f"damage: {swapped.strip()} in {LAST_DEF}")


def slvt_gds():
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(LAST_GDS))
    top = layout.top_cell()
    for instance in top.each_inst():
        name = instance.cell.name
        if re.match(r"(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_[RL]$", name):
            break
    else:
        fail(f"{LAST_GDS} places no RVT or LVT logic cell")
    slvt = layout.create_cell(re.sub(r"_[RL]$", "_SL", name))
    slvt.copy_tree(instance.cell)
    instance.cell_index = slvt.cell_index()
    layout.write(str(LAST_GDS))
    print(f"damage: one {name} placed as {slvt.name} in {LAST_GDS}")


def slvt_netlist():
    text = NETLIST.read_text()
    match = re.search(r"^ ((?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_[RL] ", text, re.M)
    if not match:
        fail(f"{NETLIST} has no RVT or LVT logic cell")
    NETLIST.write_text(text[:match.start()] + f" {match.group(1)}_ASAP7_75t_SL " + text[match.end():])
    print(f"damage: one {match.group(1)} instance in {NETLIST} made SLVT")


# SCAN CHAINS
def scan_flop(text):
    match = SCAN_FLOP.search(text)
    if not match:
        fail(f"{NETLIST} has no scan flop")
    return match


def scan_enable():
    text = NETLIST.read_text()
    match = scan_flop(text)
    pins = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", match.group(2))
    NETLIST.write_text(text[:match.start(2)] + pins + text[match.end(2):])
    print(f"damage: scan enable of {match.group(1).strip()} tied to 0")


def scan_link():
    text = NETLIST.read_text()
    match = scan_flop(text)
    pins = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", match.group(2))
    NETLIST.write_text(text[:match.start(2)] + pins + text[match.end(2):])
    print(f"damage: scan input of {match.group(1).strip()} tied to 0")


# The first chain's output buffer is fed from a capture register of the
# delay line, which has no reset.
def chain_end():
    text = NETLIST.read_text()
    output = re.search(r"^\s*assign scan_out\[0\] = (\S+);", text, re.M)
    flop = UNRESET_FLOP.search(text)
    if not output or not flop:
        fail(f"{NETLIST} has no scan_out[0] assignment or no capture register of bank 0")
    source = re.search(r"\.QN\(([^()]*)\)", flop.group(1)).group(1).strip()
    buffer = re.search(rf"^ \w+ \S+ \(\.A\(([^()]*)\),\s*\.Y\({re.escape(output.group(1))}\)\);", text, re.M)
    if not buffer:
        fail(f"{NETLIST}: no buffer drives {output.group(1)}")
    NETLIST.write_text(text[:buffer.start(1)] + source + text[buffer.end(1):])
    print(f"damage: scan_out[0] now comes from {source}")


# FLOORPLAN
def macro_turn():
    text = PLACED_DEF.read_text()
    match = re.search(r"^(\s*- \S+ fakeram_256x64 \+ FIXED \( \S+ \S+ \) )(FN|N)( ;)", text, re.M)
    if not match:
        fail(f"{PLACED_DEF} has no fixed macro")
    turned = "N" if match.group(2) == "FN" else "FN"
    PLACED_DEF.write_text(text[:match.start(2)] + turned + text[match.end(2):])
    print(f"damage: {match.group(1).split()[1]} turned from {match.group(2)} to {turned}")


# ROUTE CHECK
def route_report(name):
    (REPORTS / name).write_text((BAD_REPORTS / name).read_text())
    print(f"damage: {REPORTS / name} replaced by the hand-written bad report")


def route_unrouted():
    LAST_DEF.write_text((BAD_REPORTS / "unrouted.def").read_text())
    print(f"damage: {LAST_DEF} replaced by a DEF with an unrouted net")


# CLOCK REPORT
def no_tree():
    LAST_DEF.write_text(PLACED_DEF.read_text())
    print(f"damage: {LAST_DEF} replaced by the placed layout, which has no clock tree")


FAULTS = {
    "slvt_def": slvt_def,
    "slvt_gds": slvt_gds,
    "slvt_netlist": slvt_netlist,
    "scan_enable": scan_enable,
    "scan_link": scan_link,
    "chain_end": chain_end,
    "macro_turn": macro_turn,
    "route_drc": lambda: route_report("eco_drc.rpt"),
    "route_setup": lambda: route_report("eco_setup.txt"),
    "route_unrouted": route_unrouted,
    "no_tree": no_tree,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    arguments = parser.parse_args()

    # The checkout's build folder is a link to the shared build, while a
    # sign-off copy holds a folder of its own.
    if Path("build").is_symlink():
        fail("build is a link to the shared build; faults are planted only in a copy")
    FAULTS[arguments.fault]()


if __name__ == "__main__":
    main()
