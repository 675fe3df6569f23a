#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

# Every path is relative, so that a fault only ever touches the build folder
# of the copy it runs in.
GATED_DEF = Path("build/eco/macro_gating/2_repair.def")
GATED_SYNTH = Path("build/eco/macro_gating/synth/sic.v")
RELEASED_SYNTH = Path("build/flow/synth/sic.v")
GATE = re.compile(r"^(\s*- )(\S+u_macro_gate\.u_icg)( )ICGx4_ASAP7_75t_R( )", re.M)


def fail(message):
    sys.exit(f"damage: {message}")


def gates(text):
    found = GATE.findall(text)
    if len(found) != 32:
        fail(f"{GATED_DEF} places {len(found)} macro clock gates, 32 expected")
    return [name for _, name, _, _ in found]


# GATING UNDONE
# Each gate becomes the buffer that it replaced, so every macro is clocked in
# every cycle again.
def ungated():
    text = GATED_DEF.read_text()
    for name in gates(text):
        escaped = re.escape(name)
        text = re.sub(rf"\(\s*{escaped}\s+(ENA|SE)\s*\)", "", text)
        text = re.sub(rf"\(\s*{escaped}\s+CLK\s*\)", f"( {name} A )", text)
        text = re.sub(rf"\(\s*{escaped}\s+GCLK\s*\)", f"( {name} Y )", text)
    text, count = GATE.subn(r"\1\2\3BUFx4_ASAP7_75t_R\4", text)
    GATED_DEF.write_text(text)
    print(f"damage: {count} macro clock gates in {GATED_DEF} made buffers")


# RELEASED GOLDEN
# The released netlist, without the gates, in place of the patched one.
def released_golden():
    if not RELEASED_SYNTH.is_file():
        fail(f"{RELEASED_SYNTH} is missing")
    shutil.copyfile(RELEASED_SYNTH, GATED_SYNTH)
    print(f"damage: {GATED_SYNTH} replaced by {RELEASED_SYNTH}")


FAULTS = {"ungated": ungated, "released_golden": released_golden}

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=sorted(FAULTS))
FAULTS[parser.parse_args().fault]()
