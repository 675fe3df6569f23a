#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The released netlist with the patch's one new cell in each delay-line
# wrapper: a clock gate of the wrapper's kind between the sample clock and the
# macro's clock pin, enabled by the macro's chip enable, with test_mode as its
# test enable. Every other cell and net stays as the released synthesis built
# it, so the layout's logic pairs with it cell for cell.
GATE_CELL = "ICGx1_ASAP7_75t_R"
MACRO = re.compile(r"^(  fakeram_256x64 \\(u_delay_line\.g_bank\[(\d+)\]\.u_sram)\.u_macro  \((.*?)\n  \);\n)", re.M | re.S)


def pin(body, name, instance):
    match = re.search(rf"\.{name}\(([^()]*)\)", body)
    if not match:
        sys.exit(f"macro_gating_netlist: {instance} has no {name} connection")
    return match


parser = argparse.ArgumentParser()
parser.add_argument("--released", required=True, type=Path)
parser.add_argument("--out", required=True, type=Path)
arguments = parser.parse_args()

text = arguments.released.read_text()
wires = []
macros = 0


def gate(match):
    global macros
    block, wrapper, bank, body = match.group(1), match.group(2), match.group(3), match.group(4)
    clock = pin(body, "clk", wrapper).group(1).strip()
    enable = pin(body, "ce_in", wrapper).group(1).strip()
    if clock != "clk_smp":
        sys.exit(f"macro_gating_netlist: the macro of bank {bank} is clocked by {clock}, not clk_smp")
    gated = f"\\{wrapper}.macro_clk "
    wires.append(f"  wire {gated};\n")
    macros += 1
    block = block.replace(".clk(clk_smp)", f".clk({gated})", 1)
    return (f"  {GATE_CELL} \\{wrapper}.u_macro_gate.u_icg  (\n"
            f"    .GCLK({gated}),\n"
            f"    .CLK(clk_smp),\n"
            f"    .ENA({enable}),\n"
            f"    .SE(test_mode)\n"
            f"  );\n" + block)


text = MACRO.sub(gate, text)
if macros != 32:
    sys.exit(f"macro_gating_netlist: {macros} delay-line macros found, 32 expected")

# The new nets are declared after the module's first wire.
first_wire = re.search(r"^  wire ", text, re.M)
if not first_wire:
    sys.exit("macro_gating_netlist: no wire declaration in the released netlist")
text = text[:first_wire.start()] + "".join(wires) + text[first_wire.start():]
arguments.out.parent.mkdir(parents=True, exist_ok=True)
arguments.out.write_text(text)
print(f"macro_gating_netlist: {macros} macro clock gates added to {arguments.released}, written to {arguments.out}")
