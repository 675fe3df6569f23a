#!/bin/bash
# One run of the locked bench with a case folder of the caller's in place of
# the committed one of the same name. The 1.15 GHz grade's restart check uses
# it to run test=restart with restart_far generated at the grade's clock ratio.
# usage: bench_case.sh OUT DESIGN_FILE|NETLIST TEST PERIOD_NS CASE_FOLDER
# A netlist (.v) runs with the kit's cell models in place of the RTL.
set -euo pipefail
out=$1
design=$2
test=$3
period=$4
case_folder=$5
[ -s "$design" ] || { echo "bench_case: $design is missing" >&2; exit 1; }
[ -s "$case_folder/expect.hex" ] || { echo "bench_case: $case_folder holds no case" >&2; exit 1; }

rm -rf "$out"
mkdir -p "$out/tests"
cp -r tests/cases "$out/tests/cases"
rm -rf "$out/tests/cases/$(basename "$case_folder")"
cp -r "$case_folder" "$out/tests/cases/"
python3 scripts/cell_models.py --out "$out/cells.v" > /dev/null
{
    readlink -f "$out/cells.v"
    case $design in
        *.v) readlink -f "$design" ;;
        *) python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
            | while read -r source; do readlink -f "$source"; done ;;
    esac
    readlink -f tb/models/fakeram_256x64.sv
    readlink -f tb/sic_tb.sv
} > "$out/bench.f"

# The bench reads its cases from tests/cases below the folder it runs in.
status=0
(cd "$out" && poppy sim -f bench.f --top sic_tb --seed 1 --threads 4 "+test=$test" "+period_ns=$period" \
    > bench.log 2>&1) || status=$?
if grep -q "BENCH PASS" "$out/bench.log" && [ $status -eq 0 ]; then
    echo "bench_case: PASS: test=$test at $period ns with $(basename "$case_folder") from $case_folder"
    exit 0
fi
grep -m3 "ERROR\|BENCH FAIL" "$out/bench.log" >&2 || tail -5 "$out/bench.log" >&2
echo "bench_case: FAIL: test=$test at $period ns with $(basename "$case_folder") from $case_folder (see $out/bench.log)" >&2
exit 1
