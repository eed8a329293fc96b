#!/usr/bin/env python3
"""Counts decoder reads of each syndrome SRAM that meet an update still waiting in that SRAM's update queue."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

BENCH = "tb/kosrae_fec_tb.sv"
MODELS = ["tb/models/fakeram7_256x256.v", "tb/models/fakeram7_256x32.v"]
PROBES = ["tests/probe/synstore_probe.sv", "tests/probe/window_probe.sv"]
SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
MEMORIES = 4
SLOTS = 8


def file_list(folder, design):
    kit = os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")), "verilog", "stdcell")
    cells = os.path.join(kit, SEQUENTIAL)
    sources = [*MODELS, *design["files"], BENCH, *PROBES]
    missing = [path for path in [cells, *sources] if not os.path.exists(path)]
    if missing:
        print(f"FAIL probe: missing {', '.join(missing)}")
        sys.exit(1)
    os.makedirs(folder, exist_ok=True)

    # the clock gate wrapper needs the kit's cell; the run is four-state from unknown register and memory states
    path = os.path.join(folder, "probe.f")
    with open(path, "w") as handle:
        handle.write("\n".join([f"-v {cells}", *sources]) + "\n")
    return path


def run(simulate, files, folder, test, trace, threads):
    log = os.path.join(folder, f"{test}.log")
    arguments = [simulate, "kosrae_fec_tb", files, f"+test={test}"] + (["+probe_trace"] if trace else [])
    try:
        with open(log, "w") as handle:
            done = subprocess.run(arguments, stdout=handle, stderr=subprocess.STDOUT, timeout=600,
                                  env={**os.environ, "SIM_THREADS": str(threads)})
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL probe: {test} did not finish: {error}")
        sys.exit(1)
    with open(log) as handle:
        lines = handle.read().splitlines()
    meets = defaultdict(list)
    stages = defaultdict(list)
    reads = defaultdict(int)
    for line in lines:
        found = re.match(r"PROBE meet memory (\d) word (\d+) slot (\d+) cycle (\d+)", line)
        if found:
            memory, word, slot, cycle = map(int, found.groups())
            meets[memory].append((slot, word, cycle))
        found = re.match(r"PROBE meet memory (\d) word (\d+) stage (\w+) cycle (\d+)", line)
        if found:
            stages[int(found[1])].append(found[3])
        found = re.match(r"PROBE reads memory (\d) (\d+)", line)
        if found:
            reads[int(found[1])] = int(found[2])
    passed = done.returncode == 0 and "BENCH PASS" in lines
    return passed, meets, stages, reads, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/probe", help="file list and log folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE", "tools/simulate.sh"))
    parser.add_argument("--trace", action="store_true", help="log every decoder read and update push")
    parser.add_argument("tests", nargs="*", default=["queued", "resume"])
    args = parser.parse_args()

    with open("design.json") as handle:
        design = json.load(handle)
    files = file_list(args.out, design)

    failed = []
    for test in args.tests:
        passed, meets, stages, reads, log = run(args.simulate, files, args.out, test, args.trace, args.threads)
        print(f"{test}: bench {'pass' if passed else 'FAIL'} (log {log})")
        print(f"  {'SRAM':<4}  {'reads':>6}  {'meeting':>7}  {'by queue slot 0 to 7':<23}  {'in read-modify-write'}")
        for memory in range(MEMORIES):
            slots = [0] * SLOTS
            for slot, _, _ in meets[memory]:
                slots[slot] += 1
            words = sorted({word for _, word, _ in meets[memory]})
            stage = ", ".join(f"{name} {stages[memory].count(name)}" for name in ("fetch", "merge")
                              if name in stages[memory]) or "0"
            print(f"  {memory:<4}  {reads[memory]:>6}  {len(meets[memory]):>7}  {' '.join(f'{n:2d}' for n in slots):<23}  {stage}")
            if words:
                print(f"{'':25}words {' '.join(str(word) for word in words)}")
        if not passed:
            failed.append(f"{test}: the bench failed")
        if test == "queued":
            failed += [f"queued: no read of SRAM {memory} meets a queued update" for memory in range(MEMORIES)
                       if not meets[memory]]
    for line in failed:
        print(f"FAIL probe {line}")
    if not failed:
        print("probe pass: every syndrome SRAM has a read that meets a queued update in the queued run")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
