#!/usr/bin/env python3
"""Runs the release 1.2 target check on damaged copies of the sign-off reports, each of which it must fail."""

import argparse
import copy
import json
import os
import subprocess
import sys


def damage_power(report, start):
    report["figures"]["power_mw"] = start["figures"]["power_mw"] + 0.05


def damage_setup(report, start):
    report["figures"]["setup_slack_func_SS_ns"] = start["figures"]["setup_slack_func_SS_ns"] - 0.0005


def damage_hold(report, start):
    report["figures"]["hold_slack_shift_TT_ns"] = -0.001


def damage_port_skew(report, start):
    for item in report["checks"]["clocks"]["items"]:
        if item["name"].startswith("port_skew/shift/FF/"):
            item["text"] = "0.0312 ns (at most 0.5), a flop at 0.229, mean 0.1976; 0 of 430 port registers over"


def drop_port_skew(report, start):
    items = report["checks"]["clocks"]["items"]
    report["checks"]["clocks"]["items"] = [item for item in items if not item["name"].startswith("port_skew/func/")]


def drop_macro_power(report, start):
    del report["figures"]["macro_power_mw"]


CASES = (
    ("power at release 1.1's", damage_power, "FAIL power"),
    ("setup below release 1.1's", damage_setup, "FAIL setup func SS"),
    ("negative hold", damage_hold, "FAIL hold shift TT"),
    ("port register 31.2 ps from the mean", damage_port_skew, "FAIL port registers shift"),
    ("no port register figures in func", drop_port_skew, "FAIL port registers func"),
    ("no SRAM power", drop_macro_power, "FAIL macro_power_mw"),
)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--start-report", required=True)
    parser.add_argument("--out", default="build/checks/restitch_faults")
    args = parser.parse_args()

    for path in (args.def_file, args.report, args.start_report):
        if not os.path.exists(path):
            print(f"FAIL target check faults: no {path}")
            return 1
    with open(args.report) as handle:
        report = json.load(handle)
    with open(args.start_report) as handle:
        start = json.load(handle)
    os.makedirs(args.out, exist_ok=True)

    command = ["python3", "scripts/check_restitch.py", "--def", args.def_file, "--start-report", args.start_report]
    clean = subprocess.run(command + ["--report", args.report], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if clean.returncode != 0:
        print("FAIL target check faults: the check fails on the reports as they are\n" + clean.stdout)
        return 1

    missed = 0
    for index, (name, damage, expected) in enumerate(CASES):
        damaged = copy.deepcopy(report)
        damage(damaged, start)
        path = os.path.join(args.out, f"report_{index}.json")
        with open(path, "w") as handle:
            json.dump(damaged, handle)
        run = subprocess.run(command + ["--report", path], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        caught = run.returncode == 1 and any(line.startswith(expected) for line in run.stdout.splitlines())
        print(f"{'caught' if caught else 'MISSED'}: {name} ({expected})")
        missed += not caught
    if missed:
        print(f"FAIL target check faults: {missed} of {len(CASES)} damaged reports pass")
        return 1
    print(f"PASS target check faults: {len(CASES)} of {len(CASES)} damaged reports fail")
    return 0


if __name__ == "__main__":
    sys.exit(main())
