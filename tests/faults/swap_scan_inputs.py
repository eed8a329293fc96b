#!/usr/bin/env python3
"""Deliberate test bug: swaps the scan inputs of two neighbouring flops of chain 3 in the final netlist."""

import re
import sys

NETLIST = "build/kosrae_fec/final/kosrae_fec.v"
CHAINS = "build/kosrae_fec/final/scan_chains.txt"
CHAIN = 3
POSITION = 100

flops = {}
with open(CHAINS) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 4 and words[0] == str(CHAIN) and int(words[1]) in (POSITION, POSITION + 1):
            flops[int(words[1])] = words[2]
if len(flops) != 2:
    sys.exit(f"swap_scan_inputs: chain {CHAIN} has no flops at {POSITION} and {POSITION + 1} in {CHAINS}")

with open(NETLIST) as handle:
    text = handle.read()
found = []
for position in (POSITION, POSITION + 1):
    match = re.search(r"\\?" + re.escape(flops[position]) + r"\s+\([^;]*?\.SI\(([^)]*)\)", text)
    if not match:
        sys.exit(f"swap_scan_inputs: no scan input of {flops[position]} in {NETLIST}")
    found.append(match)
first, second = sorted(found, key=lambda match: match.start(1))
text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
        + text[second.end(1):])
with open(NETLIST, "w") as handle:
    handle.write(text)
