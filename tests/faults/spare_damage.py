#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Every path is relative, so that a fault only ever touches the build folder
# of the copy it runs in.
SQUARE = Path("build/square")
LAST_DEF = SQUARE / "10_eco.def"
PLACED_DEF = SQUARE / "7_place.def"
NETLIST = SQUARE / "checks/netlist.v"
SPARES = SQUARE / "7_place.spares"
SCAN_FLOP = re.compile(r"^ SDFH\w+ (\\\S+ |\w+) \(", re.M)
TIE_NET = re.compile(r"^(    - (spare_\d{3}_tie_(?:lo|hi)) \( \S+ [LH] \))( \( (\S+) (\S+) \))", re.M)


def fail(message):
    sys.exit(f"damage: {message}")


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# RENAMED FLOP
# A functional flop takes the name of a spare of the module after the last
# listed one, in the routed netlist and in both DEFs, so every check reads
# the same design with one more cell named spare_*.
def renamed():
    modules = {line.split()[2] for line in read(SPARES).splitlines()[1:] if len(line.split()) == 3}
    new_name = f"spare_{len(modules):03d}_flop_0"
    netlist = read(NETLIST)
    for match in SCAN_FLOP.finditer(netlist):
        old_name = match.group(1).strip().lstrip("\\")
        if not old_name.startswith("spare_"):
            break
    else:
        fail(f"{NETLIST} has no functional scan flop")
    NETLIST.write_text(netlist[:match.start(1)] + new_name + " " + netlist[match.end(1):])

    escaped = def_name(old_name)
    for path in (PLACED_DEF, LAST_DEF):
        text = read(path)
        if f"    - {escaped} SDFH" not in text or f"- {new_name} " in text:
            fail(f"{path} does not place {old_name}, or already holds {new_name}")
        text = text.replace(f"    - {escaped} SDFH", f"    - {new_name} SDFH")
        path.write_text(text.replace(f"( {escaped} ", f"( {new_name} "))
    print(f"damage: flop {old_name} renamed {new_name} in {NETLIST}, {PLACED_DEF} and {LAST_DEF}")


# UNTIED INPUT
# The first load of the first spare tie net leaves it for a net of its own
# with no driver, as a metal fix that forgot to tie the input again would.
def untied():
    text = read(LAST_DEF)
    match = TIE_NET.search(text)
    if not match:
        fail(f"{LAST_DEF} has no spare tie net with a load")
    inst, pin = match.group(4), match.group(5)
    open_net = f"{inst}_{pin}_open"
    text = text[:match.start(3)] + text[match.end(3):]
    count = re.search(r"^NETS (\d+) ;", text, re.M)
    if not count:
        fail(f"{LAST_DEF} has no NETS section")
    text = (text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;\n    - {open_net} ( {inst} {pin} ) + USE SIGNAL ;"
            + text[count.end():])
    LAST_DEF.write_text(text)
    print(f"damage: {inst} {pin} moved off {match.group(2)} onto {open_net} in {LAST_DEF}")


FAULTS = {"renamed": renamed, "untied": untied}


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
