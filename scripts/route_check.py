#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def unrouted_nets(def_file):
    text = Path(def_file).read_text()
    body = text[text.index("\nNETS"):text.index("END NETS")]
    unrouted = []
    for block in body.split("\n    - ")[1:]:
        name = block.split()[0]
        connections = re.split(r"\s\+\s", block)[0]
        if len(re.findall(r"\( (\S+) (\S+) \)", connections)) >= 2 and "ROUTED" not in block:
            unrouted.append(name)
    return unrouted


def worst_slack(path, kind):
    match = re.search(rf"worst slack {kind} (-?[0-9.]+)", Path(path).read_text())
    if not match:
        sys.exit(f"route_check: FAIL, no {kind} slack in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    reports = Path(arguments.reports)
    drc_report = reports / f"{arguments.stage}_drc.rpt"
    setup_report = reports / f"{arguments.stage}_setup.txt"
    hold_report = reports / f"{arguments.stage}_hold.txt"
    for path in (Path(arguments.def_file), drc_report, setup_report, hold_report):
        if not path.is_file():
            sys.exit(f"route_check: FAIL, {path} is missing")

    drc = len(re.findall(r"^\s*violation type", drc_report.read_text(), re.M))
    unrouted = unrouted_nets(arguments.def_file)
    setup = worst_slack(setup_report, "max")
    hold = worst_slack(hold_report, "min")
    print(f"route_check: {drc} router DRC violations, {len(unrouted)} unrouted nets, "
          f"setup {setup:.2f} ps, hold {hold:.2f} ps at {arguments.stage}")

    misses = {
        "route-drc": (drc > 0, f"{drc} router DRC violations"),
        "route-unrouted": (bool(unrouted), f"{len(unrouted)} unrouted nets, such as {unrouted[:3]}"),
        "route-setup": (setup < 0, f"setup slack {setup:.2f} ps"),
        "route-hold": (hold < 0, f"hold slack {hold:.2f} ps"),
    }
    pending = pending_keys(arguments.pending)
    failed = False
    for key, (missed, figure) in misses.items():
        if not missed:
            continue
        if key in pending:
            print(f"route_check: pending {key}: {figure}")
        else:
            print(f"route_check: {key}: {figure}")
            failed = True
    print(f"route_check: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
