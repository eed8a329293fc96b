#!/usr/bin/env python3
"""Holds a layout whose chains are stitched by clock leaf to the re-stitch targets: hop cells and routed logic
cells from the layout, and power, slack and port registers against an earlier sign-off report."""

import argparse
import json
import os
import re
import sys

HOP_CELLS_MAX = 2000
LOGIC_CELLS_MAX = 99000
PORT_SKEW_MAX_NS = 0.030
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
PASSING_CELLS = re.compile(r"(BUF|INV|HB)")
NOT_LOGIC = re.compile(r"(FILLER|TAPCELL|DECAP|fakeram)")


class Verdicts:
    def __init__(self):
        self.failed = False

    def check(self, passed, name, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.failed |= not passed


def read_def(path):
    """Components as {name: master} and nets as {name: [(instance, pin)]}."""
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                    nets[net] = []
                    line = line[match.end():]
                if net is None or "ROUTED" in line or "NEW" in line:
                    continue
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    nets[net].append((instance.replace("\\", ""), pin))
    return components, nets


def hop_cells(components, nets):
    """Buffers and inverters between each scan input and the flop that drives it, walked back from the input."""
    net_of = {}
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            master = components.get(instance, "")
            if (pin == "Y" and PASSING_CELLS.match(master)) or (pin == "QN" and master.startswith("SDFH")):
                driver[net] = instance
    scan_inputs = 0
    cells = 0
    unreached = []
    for instance, master in components.items():
        if not master.startswith("SDFH"):
            continue
        scan_inputs += 1
        net = net_of.get((instance, "SI"))
        if net is None:
            unreached.append(instance)
            continue
        seen = set()
        while net in driver and PASSING_CELLS.match(components[driver[net]]):
            cell = driver[net]
            if cell in seen:
                break
            seen.add(cell)
            cells += 1
            net = net_of.get((cell, "A"))
    return scan_inputs, cells, unreached


def figure(report, name, verdicts):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        verdicts.check(False, name, "not in the sign-off report")
        return None
    return value


def port_skews(report, verdicts):
    """The worst port-register offset from the mean arrival, by mode, from the sign-off report's clock items."""
    items = report.get("checks", {}).get("clocks", {}).get("items", [])
    skews = {}
    for item in items:
        match = re.match(r"port_skew/(\w+)/(\w+)/", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([-\d.eE+]+) ns", item.get("text", ""))
        if not value:
            verdicts.check(False, "port registers", f"cannot read {item.get('name')}: {item.get('text')!r}")
            continue
        skews[(match.group(1), match.group(2))] = float(value.group(1))
    return skews


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the re-stitched layout")
    parser.add_argument("--report", help="its sign-off report.json")
    parser.add_argument("--start-report", help="release 1.1's sign-off report.json")
    parser.add_argument("--layout-only", action="store_true", help="only the counts taken from the layout")
    args = parser.parse_args()

    verdicts = Verdicts()
    if not os.path.exists(args.def_file):
        verdicts.check(False, "layout", f"no layout {args.def_file}")
        return 1
    components, nets = read_def(args.def_file)
    scan_inputs, cells, unreached = hop_cells(components, nets)
    verdicts.check(scan_inputs > 0 and not unreached, "scan inputs",
                   f"{scan_inputs} scan flops, {len(unreached)} with an open scan input {unreached[:3]}")
    verdicts.check(cells <= HOP_CELLS_MAX, "hop buffers",
                   f"{cells} buffer and inverter cells between flop outputs and scan inputs (at most {HOP_CELLS_MAX})")
    logic = sum(1 for master in components.values() if not NOT_LOGIC.match(master))
    verdicts.check(logic <= LOGIC_CELLS_MAX, "logic cells", f"{logic} routed logic cells (at most {LOGIC_CELLS_MAX})")
    if args.layout_only:
        return 1 if verdicts.failed else 0

    reports = {}
    for name, path in (("release 1.2", args.report), ("release 1.1", args.start_report)):
        if not path or not os.path.exists(path):
            verdicts.check(False, "sign-off report", f"no {name} report {path}")
            return 1
        with open(path) as handle:
            reports[name] = json.load(handle)
    new = reports["release 1.2"]
    old = reports["release 1.1"]

    power = figure(new, "power_mw", verdicts)
    macro = figure(new, "macro_power_mw", verdicts)
    old_power = figure(old, "power_mw", verdicts)
    old_macro = figure(old, "macro_power_mw", verdicts)
    if None not in (power, macro, old_power, old_macro):
        verdicts.check(power < old_power, "power",
                       f"{power:.2f} mW (logic {power - macro:.2f}, SRAMs {macro:.2f}) against release 1.1's "
                       f"{old_power:.2f} mW (logic {old_power - old_macro:.2f}, SRAMs {old_macro:.2f})")

    setup = figure(new, "setup_slack_func_SS_ns", verdicts)
    old_setup = figure(old, "setup_slack_func_SS_ns", verdicts)
    if setup is not None and old_setup is not None:
        verdicts.check(setup >= old_setup, "setup func SS",
                       f"{setup * 1000:+.1f} ps against release 1.1's {old_setup * 1000:+.1f} ps")
    for mode in MODES:
        for corner in CORNERS:
            hold = figure(new, f"hold_slack_{mode}_{corner}_ns", verdicts)
            if hold is not None:
                verdicts.check(hold >= 0, f"hold {mode} {corner}", f"{hold * 1000:+.1f} ps")
    for corner in CORNERS:
        shift_setup = figure(new, f"setup_slack_shift_{corner}_ns", verdicts)
        if shift_setup is not None:
            verdicts.check(shift_setup >= 0, f"scan shift setup {corner}", f"{shift_setup * 1000:+.1f} ps")

    skews = port_skews(new, verdicts)
    for mode in MODES:
        values = {corner: value for (item_mode, corner), value in skews.items() if item_mode == mode}
        if set(values) != set(CORNERS):
            verdicts.check(False, f"port registers {mode}", f"offsets reported at {sorted(values)}, not at {CORNERS}")
            continue
        corner = max(values, key=values.get)
        verdicts.check(values[corner] <= PORT_SKEW_MAX_NS, f"port registers {mode}",
                       f"{values[corner] * 1000:.1f} ps from the mean arrival at {corner} "
                       f"(at most {PORT_SKEW_MAX_NS * 1000:.0f})")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
