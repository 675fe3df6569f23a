#!/bin/bash
set -euo pipefail
out=$1
name=$2
shift 2

mkdir -p "$out"
python3 scripts/cell_models.py --out "$out/cells.v" > /dev/null
for source in "$@"; do
    [ -s "$source" ] || { echo "four_state: $source is missing" >&2; exit 1; }
done

# SOURCES
{
    readlink -f "$out/cells.v"
    readlink -f tb/models/fakeram_256x64.sv
    for source in "$@"; do readlink -f "$source"; done
    readlink -f tb/four_state_tb.sv
} > "$out/$name.f"

# RUN
status=0
poppy sim -f "$out/$name.f" --top four_state_tb --seed 1 --threads 4 > "$out/$name.log" 2>&1 || status=$?
summary=$(grep '^four_state:' "$out/$name.log" || true)
if [ -z "$summary" ]; then
    echo "four_state: $name did not finish (see $out/$name.log)" >&2
    exit 1
fi
echo "$summary ($name)"
if [ $status -ne 0 ]; then
    grep -m3 'ERROR' "$out/$name.log" >&2 || true
    echo "four_state: FAIL: $name" >&2
fi
exit $status
