#!/bin/bash
set -euo pipefail
proof=$1
out=$4

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
case $proof in
    synth) netlist=$2; stages=$3; inputs="$netlist $stages" ;;
    route) golden=$2; netlist=$3; inputs="$golden $netlist" ;;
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
echo "equivalence ($proof): exit $status after $(( $(date +%s) - start )) s" | tee -a run.log
tail -5 run.log
exit $status
