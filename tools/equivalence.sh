#!/bin/bash
set -euo pipefail
netlist=$1
out=$2

# The checker refuses paths through a symbolic link and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
rm -rf "$out"
mkdir -p "$out/in"
out=$(readlink -f "$out")
root=$(pwd)
[ -s "$netlist" ] || { echo "equivalence: $netlist is missing" >&2; exit 5; }

# REFERENCE
# The scan outputs are tied low in the RTL and driven by the chains in the
# layout; both sides lose them, and the scan controls are held at 0.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
libs=$(sed -n 's/^KIT_LIBS_SS := //p' build/kit/kit.mk)
macro_lib=$(sed -n 's/^KIT_MACRO_LIB := //p' build/kit/kit.mk)
lib_args=""
for lib in $libs $macro_lib; do lib_args="$lib_args --lib $lib"; done
gatesyn ref --top sic $lib_args --blackbox fakeram_256x64 --remove-port scan_out \
    --findings "$out/findings.txt" -o "$out/in/reference.v" $rtl > "$out/reference.log" 2>&1

# NETLIST WITHOUT SCAN OUTPUTS
python3 - "$netlist" "$out/in/netlist.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r"\n\s*scan_out,", "", text, count=1)
text, declarations = re.subn(r"\boutput \[15:0\] scan_out;", "wire [15:0] scan_out;", text, count=1)
if ports != 1 or declarations != 1:
    sys.exit("equivalence: scan_out not found in the netlist header")
open(sys.argv[2], "w").write(text)
PYTHON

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

# CHECK
cp "$root/tools/equivalence.yaml" "$out/job.yaml"
echo "liberty_files: [$names]" >> "$out/job.yaml"
cd "$out"
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
echo "equivalence: exit $status after $(( $(date +%s) - start )) s" | tee -a run.log
tail -5 run.log
exit $status
