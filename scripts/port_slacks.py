#!/usr/bin/env python3
"""Worst setup slack at SS and hold slack at FF of each port group in the functional mode, from a
sign-off run's timing tables (build/signoff/NAME/timing), for the integration notes. A table row
gives an endpoint's worst path, so an output's figure is the worst slack at that output and an
input's the worst among the endpoints whose worst path starts there."""
import sys, re
groups = [("rx_tdata", r"rx_tdata\[\d+\]$"), ("rx_tvalid", r"rx_tvalid$"), ("rx_tready", r"rx_tready$"),
 ("tx_tdata", r"tx_tdata\[\d+\]$"), ("tx_tvalid", r"tx_tvalid$"), ("tx_tready", r"tx_tready$"),
 ("out_tdata", r"out_tdata\[\d+\]$"), ("out_tvalid", r"out_tvalid$"), ("out_tready", r"out_tready$"),
 ("pass_in", r"pass_in\[\d+\]$"), ("pass_out", r"pass_out\[\d+\]$"),
 ("cfg_* inputs", r"(cfg_req|cfg_we|cfg_addr\[\d+\]|cfg_wdata\[\d+\])$"), ("cfg_* outputs", r"(cfg_ack|cfg_rdata\[\d+\])$"),
 ("scan_in", r"scan_in\[\d+\]$"), ("scan_out", r"scan_out\[\d+\]$")]
def worst(path, kind):
    best = {}
    for line in open(path):
        f = line.rstrip("\n").split("\t")
        if f[0] != "slack" or f[1] != kind: continue
        if len(f) != 7:
            sys.exit(f"port_slacks: unparsed line in {path}: {line.strip()}")
        slack = float(f[4]); end, start = f[5], f[6]
        for name, pat in groups:
            if re.match(pat, end) or re.match(pat, start):
                best[name] = min(best.get(name, 9e9), slack)
    return best
if len(sys.argv) != 2:
    sys.exit("usage: port_slacks.py build/signoff/NAME/timing")
root = sys.argv[1]
s = worst(root + "/func/SS/sta.tsv", "max"); h = worst(root + "/func/FF/sta.tsv", "min")
for name, _ in groups:
    setup = f"{s[name] * 1000:9.1f}" if name in s else "not listed"
    hold = f"{h[name] * 1000:7.1f}" if name in h else "not listed"
    print(f"{name:14s} setup {setup}  hold {hold}")
