#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Every path is relative, so that a fault only ever touches the build folder
# of the copy it runs in.
PLACED_DEF = Path("build/square/7_place.def")
DIE_AREA = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
REPEATERS = ("BUF", "INV", "HB")


def fail(message):
    sys.exit(f"damage: {message}")


def placed_def():
    if not PLACED_DEF.is_file():
        fail(f"{PLACED_DEF} is missing")
    return PLACED_DEF.read_text()


def die_area(text):
    match = DIE_AREA.search(text)
    if not match:
        fail(f"{PLACED_DEF} has no die area")
    return match, [int(value) for value in match.groups()]


# PIN EDGE
# out_tvalid goes from the north edge to the same x on the south edge, where
# M5 is still a legal layer, so only its edge is wrong.
def pin_edge():
    text = placed_def()
    _, (_, bottom, _, top) = die_area(text)
    match = re.search(r"^    - out_tvalid \+ NET [^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        fail(f"{PLACED_DEF} has no placed out_tvalid pin")
    y = int(match.group(2))
    if top - y > 1000:
        fail(f"out_tvalid is not on the north edge of {PLACED_DEF}")
    moved = bottom + top - y
    PLACED_DEF.write_text(text[:match.start(2)] + str(moved) + text[match.end(2):])
    print(f"damage: out_tvalid moved from y = {y / 1000:.3f} um to {moved / 1000:.3f} um, the south edge")


# OUTLINE
# The die turned by a quarter keeps its area, which the locked limits hold,
# so only the floorplan check sees the swapped width and height.
def outline():
    text = placed_def()
    match, (left, bottom, right, top) = die_area(text)
    turned = f"DIEAREA ( {left} {bottom} ) ( {left + top - bottom} {bottom + right - left} )"
    PLACED_DEF.write_text(text[:match.start()] + turned + text[match.end():])
    print(f"damage: die {(right - left) / 1000:.3f} x {(top - bottom) / 1000:.3f} um made "
          f"{(top - bottom) / 1000:.3f} x {(right - left) / 1000:.3f} um")


# RENAMED FLOP
# A functional flop in the middle of one of the longest clk_smp chains leaves
# its chain and takes a spare's name that the spare list does not hold. Its
# chain then stays as long as the shortest, so only a check that passes over
# spare_* by name rather than by the list would miss the flop.
def spare_renamed():
    text = placed_def()
    masters = dict(re.findall(r"^    - (\S+) (\S+) ", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")], re.M))
    body_start = text.index("\nNETS")
    body = text[body_start:text.index("END NETS")]
    nets = {}
    readers = {}
    outputs = {}
    for block in body.split("\n    - ")[1:]:
        name = block.split()[0]
        terms = re.findall(r"\( (\S+) (\S+) \)", re.split(r"\s\+\s", block)[0])
        nets[name] = terms
        for inst, pin in terms:
            readers.setdefault(name, []).append((inst, pin))
            if pin in ("QN", "Y"):
                outputs[inst] = name
    ports = {pin: name for name, terms in nets.items() for inst, pin in terms if inst == "PIN"}

    def next_flop(net):
        found = []
        queue, seen = [net], set()
        while queue:
            net = queue.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in readers.get(net, []):
                if pin == "A" and masters.get(inst, "").startswith(REPEATERS):
                    queue.append(outputs.get(inst))
                elif pin == "SI":
                    found.append(inst)
        return found[0] if len(found) == 1 else None

    chains = []
    for chain in range(15):
        members = []
        flop = next_flop(ports.get(f"scan_in[{chain}]"))
        while flop is not None and flop not in members:
            members.append(flop)
            flop = next_flop(outputs.get(flop))
        chains.append(members)
    longest = max(chains, key=len)
    if len(longest) - min(len(members) for members in chains) != 1:
        fail(f"the clk_smp chains of {PLACED_DEF} do not differ by exactly one flop")
    middle = len(longest) // 2
    flop, following = longest[middle], longest[middle + 1]

    # The following flop's scan input moves to the net that fed the flop.
    feed = next(name for name, terms in nets.items() if (flop, "SI") in terms)
    link = next(name for name, terms in nets.items() if (following, "SI") in terms)
    net_body = body
    for name, old, new in ((link, f" ( {following} SI )", ""), (feed, f"( {flop} SI )", f"( {following} SI )")):
        block = re.search(rf"\n    - {re.escape(name)} [^;]*;", net_body)
        net_body = net_body[:block.start()] + block.group().replace(old, new, 1) + net_body[block.end():]
    text = text[:body_start] + net_body + text[body_start + len(body):]

    spare = "spare_900_flop_0"
    text, count = re.subn(rf"(?<=[ (]){re.escape(flop)}(?= )", spare, text)
    PLACED_DEF.write_text(text)
    print(f"damage: {flop} taken off its chain of {len(longest)} flops and renamed {spare} ({count} places)")


FAULTS = {"pin_edge": pin_edge, "outline": outline, "spare_renamed": spare_renamed}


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
