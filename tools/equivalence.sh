#!/bin/bash
set -euo pipefail
proof=$1
out=$4

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
case $proof in
    synth) netlist=$2; stages=$3; inputs="$netlist $stages" ;;
    route) golden=$2; netlist=$3; inputs="$golden $netlist ${SPARES_FILE:-}" ;;
    *) echo "usage: equivalence.sh synth NETLIST STAGES OUT | route GOLDEN NETLIST OUT" >&2; exit 5 ;;
esac
for input in $inputs; do
    [ -e "$input" ] || { echo "equivalence: $input is missing" >&2; exit 5; }
done
rm -rf "$out"
mkdir -p "$out/in"
out=$(readlink -f "$out")
root=$(pwd)
libs=$(sed -n 's/^KIT_LIBS_SS := //p' build/kit/kit.mk)
macro_lib=$(sed -n 's/^KIT_MACRO_LIB := //p' build/kit/kit.mk)

# LIBRARIES
names=""
for lib in $libs $macro_lib; do
    name=$(basename "$lib" .gz)
    case $lib in
        *.gz) gzip -dc "$lib" > "$out/in/$name" ;;
        *) cp "$lib" "$out/in/$name" ;;
    esac
    names="$names${names:+, }'in/$name'"
done

# SPARE CELLS
# SPARES_FILE names the spare list of a layout with spare cells. The route
# proof then checks the listed spares of the routed netlist and proves a copy
# without them and their tie nets, in which every register must pair by name.
if [ "$proof" = route ] && [ -n "${SPARES_FILE:-}" ]; then
    mkdir -p "$out/spares"
    python3 - "$SPARES_FILE" "$netlist" "$out/spares/netlist.v" "$out"/in/*.lib <<'PYTHON'
import re
import sys
from collections import defaultdict

spare_path, netlist_path, output_path = sys.argv[1:4]
library_paths = sys.argv[4:]
faults = defaultdict(list)


def give_up(message):
    sys.exit("equivalence: " + message)


# Spare list
spares = {}
for number, line in enumerate(open(spare_path), start=1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if len(words) != 3:
        give_up(f"{spare_path} line {number} is not 'NAME MASTER MODULE': {line.strip()}")
    if words[0] in spares:
        give_up(f"{spare_path} line {number} lists {words[0]} twice")
    spares[words[0]] = (words[1], words[2])
if not spares:
    give_up(f"{spare_path} lists no spare")

# Pins of the listed masters
# Only a pin's own attributes count, not those of its timing and power groups.
brace = re.compile(r"[{}]")


def closing_brace(text, start):
    depth = 0
    for match in brace.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    return len(text)


def own_attributes(block):
    inner = block[block.index("{") + 1:block.rindex("}")]
    while True:
        nested = re.search(r"\{[^{}]*\}", inner)
        if not nested:
            return inner
        inner = inner[:nested.start()] + inner[nested.end():]


masters = {master for master, _ in spares.values()}
pins_of = {}
for path in library_paths:
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        if match.group(1) not in masters or match.group(1) in pins_of:
            continue
        cell = text[match.start():closing_brace(text, match.start())]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", cell):
            attributes = own_attributes(cell[pin.start():closing_brace(cell, pin.start())])
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", attributes)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", attributes)
            pins[pin.group(1)] = {
                "direction": direction.group(1) if direction else "",
                "clock": bool(re.search(r"\bclock\s*:\s*\"?true", attributes)),
                "function": function.group(1).strip() if function else None,
            }
        pins_of[match.group(1)] = pins
for master in sorted(masters - set(pins_of)):
    give_up(f"no Liberty cell {master} for the spare list")

# Routed netlist
# Statements end at a semicolon token, since an escaped name may hold one.
text = open(netlist_path).read()
token = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][\w?]+|\d+|.", re.S)
instances = {}
users = defaultdict(list)
declarations = defaultdict(list)


def references(tokens):
    found = []
    for index, word in enumerate(tokens):
        if word[0] == "\\" or re.match(r"[A-Za-z_]", word):
            select = None
            if tokens[index + 1:index + 2] == ["["]:
                select = "".join(tokens[index + 2:tokens.index("]", index)])
            found.append((word.lstrip("\\"), select))
    return found


module_name = None
statement = []
start = None
for match in token.finditer(text):
    word = match.group()
    if word[0].isspace() or word.startswith("//") or word.startswith("/*"):
        continue
    if start is None:
        start = match.start()
    statement.append(word)
    if word not in (";", "endmodule"):
        continue
    span = (start, match.end())
    head = statement[0]
    if head == "module":
        module_name = statement[1].lstrip("\\")
    elif head == "endmodule":
        pass
    elif head in ("input", "output", "inout"):
        for name, _ in references(statement[1:]):
            users[name].append(("port", head, None, None))
    elif head == "wire":
        for name, _ in references(statement[1:]):
            declarations[name].append(span)
    elif head == "assign":
        for name, select in references(statement[1:]):
            users[name].append(("assign", "assign", None, select))
    else:
        if len(statement) < 4 or statement[2] != "(" or statement[-2] != ")":
            give_up(f"unparsed statement in {netlist_path}: {' '.join(statement[:8])}")
        name = statement[1].lstrip("\\")
        pins = {}
        position = 3
        while statement[position] == ".":
            pin = statement[position + 1]
            close = position + 3
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[close], 0)
                close += 1
            pins[pin] = references(statement[position + 3:close - 1])
            for net, select in pins[pin]:
                users[net].append(("pin", name, pin, select))
            position = close + (statement[close] == ",")
        if position != len(statement) - 2:
            give_up(f"unparsed connection of {name} in {netlist_path}")
        instances[name] = {"master": head, "pins": pins, "span": span}
    statement = []
    start = None
if module_name != "sic" or not instances:
    give_up(f"no module sic in {netlist_path}")

# Listed and named spares
for name, (master, _) in spares.items():
    if name not in instances:
        faults["listed spare missing from the netlist"].append(name)
    elif instances[name]["master"] != master:
        faults["listed spare of another master"].append(f"{name} is {instances[name]['master']}, listed {master}")
for name in instances:
    if re.search(r"(^|[./])spare_", name) and name not in spares:
        faults["instance named spare_* not in the list"].append(f"{name} ({instances[name]['master']})")

# Tie nets
# A tie net is the output net of a listed tie cell. Only inputs of the
# spares of the same module may load it.
def is_tie(master):
    pins = pins_of[master].values()
    return all(pin["direction"] == "output" and pin["function"] in ("0", "1") for pin in pins)


tie_nets = defaultdict(set)
tie_cells = set()
for name, (master, module) in spares.items():
    if name not in instances or not is_tie(master):
        continue
    tie_cells.add(name)
    for pin, nets in instances[name]["pins"].items():
        if not nets:
            continue
        if len(nets) != 1 or nets[0][1] is not None:
            faults["tie output not on a single net"].append(f"{name} {pin}")
            continue
        net = nets[0][0]
        tie_nets[module].add(net)
        for kind, owner, owner_pin, select in users[net]:
            if (kind, owner, owner_pin) == ("pin", name, pin):
                continue
            owner_spare = spares.get(owner) if kind == "pin" else None
            loads_spare = owner_spare and owner_spare[1] == module and select is None \
                and pins_of[owner_spare[0]].get(owner_pin, {}).get("direction") == "input"
            if not loads_spare:
                faults["tie net reaching beyond its module"].append(f"{net} of {name} reaches {owner} {owner_pin or ''}".strip())

# Spare pins
# Every input but a flop's clock sits on a tie net of its module, and no
# output has a net. A spare flop whose SI or SE is on a net that no tie cell
# drives is taken to be on a scan chain.
def tied(net):
    return any(kind == "pin" and owner in instances and instances[owner]["master"] in pins_of
               and is_tie(instances[owner]["master"]) for kind, owner, _, _ in users[net])


clock_nets = set()
for name, (master, module) in spares.items():
    if name not in instances or name in tie_cells:
        continue
    connected = instances[name]["pins"]
    for pin in sorted(set(connected) - set(pins_of[master])):
        faults["pin unknown to the Liberty cell"].append(f"{name} {pin}")
    for pin, attributes in sorted(pins_of[master].items()):
        nets = connected.get(pin, [])
        where = ", ".join(net + (f"[{select}]" if select else "") for net, select in nets) or "no net"
        if attributes["direction"] != "input":
            if nets:
                faults["spare output driving a net"].append(f"{name} {pin} on {where}")
        elif attributes["clock"]:
            clock_nets.update(net for net, _ in nets)
        elif len(nets) == 1 and nets[0][1] is None and nets[0][0] in tie_nets[module]:
            continue
        elif pin in ("SI", "SE") and not any(tied(net) for net, _ in nets):
            faults["spare flop on a scan chain"].append(f"{name} {pin} on {where}")
        else:
            faults["spare input off its module's tie nets"].append(f"{name} {pin} on {where}")

if faults:
    for kind, cases in faults.items():
        shown = "; ".join(cases[:5]) + (f"; and {len(cases) - 5} more" if len(cases) > 5 else "")
        print(f"equivalence: {len(cases)} x {kind}: {shown}", file=sys.stderr)
    give_up(f"{sum(len(cases) for cases in faults.values())} faults in the spares of {netlist_path} against {spare_path}")

# Copy without the spares
# Only the spares' statements and their tie nets' declarations are cut. The
# clock nets of the spare flops keep their drivers and other loads.
removed = [instances[name]["span"] for name in spares]
for nets in tie_nets.values():
    for net in nets:
        for span in declarations.get(net, []):
            if len(references(token.findall(text[span[0]:span[1]])[1:])) != 1:
                give_up(f"the declaration of {net} names other nets")
            removed.append(span)
pieces = []
cursor = 0
for begin, end in sorted(removed):
    line_begin = text.rfind("\n", 0, begin) + 1
    line_end = text.find("\n", end) + 1 or len(text)
    if not text[line_begin:begin].strip() and not text[end:line_end].strip():
        begin, end = line_begin, line_end
    pieces.append(text[cursor:begin])
    cursor = end
pieces.append(text[cursor:])
open(output_path, "w").write("".join(pieces))

spare_modules = {module for _, module in spares.values()}
idle = sum(1 for net in clock_nets if len([user for user in users[net] if user[1] not in spares]) < 2)
print(f"equivalence: {len(spares)} spares of {len(spare_modules)} modules and their "
      f"{sum(len(nets) for nets in tie_nets.values())} tie nets taken off, the spare flops leave "
      f"{len(clock_nets)} clock nets ({idle} without a load)")
PYTHON
    netlist=$out/spares/netlist.v
fi

# RTL AGAINST THE SYNTHESIZED NETLIST
# The stages that synthesis wrote lead the search from the RTL to the netlist.
# Without them the checker has to find the register correspondence of the
# whole block on its own, which took most of half an hour.
if [ "$proof" = synth ]; then
    rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_FILE:-design.json}")
    lib_args=""
    for lib in $libs $macro_lib; do lib_args="$lib_args --lib $lib"; done
    gatesyn ref --top sic $lib_args --blackbox fakeram_256x64 \
        --findings "$out/findings.txt" -o "$out/in/reference.v" $rtl > "$out/reference.log" 2>&1
    cp "$netlist" "$out/in/netlist.v"
    cp -r "$stages" "$out/in/stages"
    {
        cat "$root/tools/equivalence.yaml"
        echo "input_paths:"
        echo "  - ['in/reference.v', 'in/reference.v.boxes']"
        echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "hints: ['in/stages']"
    } > "$out/job.yaml"
fi

# SYNTHESIZED AGAINST THE ROUTED NETLIST
# The layout stitches the scan chains, which drive scan_out, while synthesis
# ties it low, so both sides lose that port. Registers pair by instance name.
if [ "$proof" = route ]; then
    for side in golden candidate; do
        source=$netlist
        [ $side = golden ] && source=$golden
        python3 - "$source" "$out/in/$side.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+sic\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("equivalence: no module sic in " + sys.argv[1])
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("equivalence: scan_out not found in the header of " + sys.argv[1])
ports.remove("scan_out")
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, declarations = re.subn(r"\boutput\s+\[15:0\]\s+scan_out;", "wire [15:0] scan_out;", text, count=1)
if declarations != 1:
    sys.exit("equivalence: the declaration of scan_out not found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PYTHON
    done
    {
        cat "$root/tools/equivalence.yaml"
        echo "input_paths: ['in/golden.v', 'in/candidate.v']"
        echo "mode: strict"
    } > "$out/job.yaml"
fi

# CHECK
echo "liberty_files: [$names]" >> "$out/job.yaml"
# EQUIVALENCE_BUDGET_S replaces the job's wall budget for a proof known to be
# long, such as the macro gating ECO's route proof.
if [ -n "${EQUIVALENCE_BUDGET_S:-}" ]; then
    sed -i "s/^budget_wall_s: .*/budget_wall_s: $EQUIVALENCE_BUDGET_S/" "$out/job.yaml"
fi
cd "$out"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?

# The checker pairs a renamed register by its function, which would let a
# functional register renamed spare_* through. With the spares off, every
# register must pair by its own name.
if [ $status = 0 ] && [ "$proof" = route ] && [ -n "${SPARES_FILE:-}" ]; then
    python3 - report.json 2>&1 <<'PYTHON' | tee -a run.log || status=1
import json
import sys
try:
    registers = json.load(open(sys.argv[1]))["registers"]
    unpaired, renamed = registers["unpaired"], registers["renamed"]
except (OSError, ValueError, KeyError, TypeError):
    sys.exit("equivalence: no register pairing in " + sys.argv[1])
if unpaired != [0, 0] or renamed:
    sys.exit(f"equivalence: registers not paired by name: {unpaired[0]} golden and {unpaired[1]} routed "
             f"unpaired, {len(renamed)} renamed {renamed[:5]}")
print(f"equivalence: {registers['paired']} registers paired by name")
PYTHON
fi
echo "equivalence ($proof): exit $status after $(( $(date +%s) - start )) s" | tee -a run.log
tail -5 run.log
exit $status
