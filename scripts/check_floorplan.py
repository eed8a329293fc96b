#!/usr/bin/env python3
"""Holds the placed block and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

UTILISATION = 53.0
UTILISATION_TOLERANCE = 1.0
ASPECT = 2.0 / 3.0
ASPECT_TOLERANCE = 0.005
BAND_CENTRES = (1.0 / 6.0, 0.5, 5.0 / 6.0)
BAND_WIDTH = 1.0 / 9.0
CHAIN_COUNT = 16
CHANNEL = (42.0, 46.0)
HALO = 2.0
TOP_SIGNAL_LAYER = 7
MAX_UPPER_WIDTH = 2.0
PIN_EDGES = [
    (r"llr_", "west"),
    (r"pay_", "east"),
    (r"cfg_", "south"),
    (r"clk$|rst_n$", "south"),
    (r"scan_", "north"),
]
ORIENTS = {"N": "R0", "S": "R180", "FS": "MX", "FN": "MY"}


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.count += 1


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sizes and output pins of every macro in the LEF files."""
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, outputs


SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS")


def statements(path):
    """Yields (section, words) for each DEF statement, sections included."""
    section = None
    words = []
    ending = False
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            for word in line.split():
                if ending:
                    section = None
                    ending = False
                elif word == ";":
                    if words:
                        if words[0] in SECTIONS:
                            section = words[0]
                        else:
                            yield section, words
                    words = []
                elif not words and word == "END":
                    ending = True
                else:
                    words.append(word)


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.wires = []
        self.nets = {}
        self.vias = {}
        for section, words in statements(path):
            self.take(section, words)

    def um(self, value):
        return float(value) / self.units

    def points(self, words):
        values = []
        for index, word in enumerate(words):
            if word == "(":
                values.append((words[index + 1], words[index + 2]))
        return values

    def take(self, section, words):
        head = words[0]
        if section is None:
            if head == "UNITS":
                self.units = float(words[3])
            elif head == "DIEAREA":
                corners = [(self.um(x), self.um(y)) for x, y in self.points(words)]
                xs, ys = [c[0] for c in corners], [c[1] for c in corners]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                self.rows.append(words)
            return
        if section == "COMPONENTS":
            name, master = plain(words[1]), words[2]
            where = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    where = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
            self.components[name] = (master, where)
        elif section == "PINS":
            self.take_pin(words)
        elif section == "BLOCKAGES":
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
                for index, word in enumerate(words):
                    if word == "RECT":
                        (x1, y1), (x2, y2) = self.points(words[index:index + 9])
                        self.blockages.append((layer, self.box(x1, y1, x2, y2)))
        elif section == "SPECIALNETS":
            self.take_wiring(words, self.special, plain(words[1]))
        elif section == "NETS":
            name = plain(words[1])
            pins = []
            index = 2
            while index < len(words) and words[index] == "(":
                pins.append((plain(words[index + 1]), plain(words[index + 2])))
                index += 4
            self.nets[name] = pins
            self.take_wiring(words, self.wires, name)
        elif section == "VIAS":
            layers = set()
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers.update(words[at + 1:at + 4])
            for index, word in enumerate(words):
                if word == "RECT":
                    layers.add(words[index + 1])
            self.vias[words[1]] = layers

    def box(self, x1, y1, x2, y2):
        x1, y1, x2, y2 = map(self.um, (x1, y1, x2, y2))
        return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)

    def take_pin(self, words):
        name = plain(words[1])
        pin = {"layer": None, "rect": None, "at": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
                (x1, y1), (x2, y2) = self.points(words[index:index + 10])
                pin["rect"] = (self.um(x1), self.um(y1), self.um(x2), self.um(y2))
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["at"] = (self.um(words[index + 2]), self.um(words[index + 3]))
        if name not in self.pins:
            self.pins[name] = pin

    def take_wiring(self, words, shapes, net):
        """Collects (layer, box, net) of routed segments, and of vias as ("VIA:name", point box, net)."""
        index = 0
        layer = None
        width = 0.0
        previous = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 1 < len(words):
                layer = words[index + 1]
                previous = None
                width = 0.0
                if word == "SHIELD":
                    index += 1
                following = words[index + 2] if index + 2 < len(words) else ""
                if re.fullmatch(r"-?\d+", following):
                    width = self.um(following)
                index += 2
                continue
            if word == "(" and layer:
                x, y = words[index + 1], words[index + 2]
                x = previous[0] if x == "*" else self.um(x)
                y = previous[1] if y == "*" else self.um(y)
                if previous is not None:
                    half = width / 2
                    shapes.append((layer, (min(previous[0], x) - half, min(previous[1], y) - half,
                                           max(previous[0], x) + half, max(previous[1], y) + half), net))
                previous = (x, y)
                index += 4 if index + 3 < len(words) and words[index + 3] == ")" else 3
                continue
            if word == "RECT" and layer:
                # a patch is RECT ( dx1 dy1 dx2 dy2 ) from the last point
                x1, y1, x2, y2 = words[index + 2:index + 6]
                if previous is not None:
                    shapes.append((layer, (previous[0] + self.um(x1), previous[1] + self.um(y1),
                                           previous[0] + self.um(x2), previous[1] + self.um(y2)), net))
                index += 7
                continue
            if layer and previous is not None and (word in self.vias or word.startswith("via")
                                                   or word.startswith("VIA")):
                shapes.append(("VIA:" + word, (previous[0], previous[1], previous[0], previous[1]), net))
            index += 1


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


def bands(die):
    width = die[2] - die[0]
    return [(die[0] + (centre - BAND_WIDTH / 2) * width, die[0] + (centre + BAND_WIDTH / 2) * width)
            for centre in BAND_CENTRES]


def overlaps(box, x1, x2):
    return box[0] < x2 - 1e-6 and box[2] > x1 + 1e-6


def check_utilisation(layout, sizes, failures):
    rows = layout.rows
    core = [min(layout.um(r[3]) for r in rows), min(layout.um(r[4]) for r in rows), 0.0, 0.0]
    for row in rows:
        site_width, site_height = sizes.get(row[2], (0.054, 0.27))
        count_x, count_y = int(row[7]), int(row[9])
        step_x = layout.um(row[11]) if len(row) > 11 else 0.0
        core[2] = max(core[2], layout.um(row[3]) + (count_x - 1) * step_x + site_width)
        core[3] = max(core[3], layout.um(row[4]) + count_y * site_height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = taps = 0.0
    for master, _ in layout.components.values():
        width, height = sizes[master]
        if master.startswith("TAPCELL"):
            taps += width * height
        else:
            cells += width * height
    utilisation = 100.0 * cells / core_area
    failures.check(abs(utilisation - UTILISATION) <= UTILISATION_TOLERANCE, "utilisation",
                   f"{utilisation:.2f}% of a {core_area:.0f} um2 core at the floorplan "
                   f"(cells and macros; {100.0 * (cells + taps) / core_area:.2f}% with taps), "
                   f"target {UTILISATION} +/- {UTILISATION_TOLERANCE}")


def check_outline(layout, failures):
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    error = (width / height) / ASPECT - 1.0
    failures.check(abs(error) <= ASPECT_TOLERANCE, "outline",
                   f"{width:.3f} x {height:.3f} um, width to height {width / height:.4f} "
                   f"({100 * error:+.2f}% from 2:3)")


def check_bands(layout, failures):
    height = layout.die[3] - layout.die[1]
    for number, (x1, x2) in enumerate(bands(layout.die), 1):
        spans = sorted((box[1], box[3]) for layer, box in layout.blockages
                       if layer == "M7" and box[0] <= x1 + 1e-3 and box[2] >= x2 - 1e-3)
        covered = layout.die[1]
        for low, high in spans:
            if low <= covered + 1e-3:
                covered = max(covered, high)
        failures.check(covered >= layout.die[3] - 1e-3, f"band {number} blockage",
                       f"M7 blockage over x {x1:.2f} to {x2:.2f} covers {covered - layout.die[1]:.2f} "
                       f"of {height:.2f} um")

        def in_band(item):
            layer, box = item[0], item[1]
            if layer.startswith("VIA:"):
                layers = layout.vias.get(layer[4:], set())
                if "M7" not in layers and not re.search(r"(^|_)[67]_[78](_|$)|VIA67|VIA78", layer[4:]):
                    return False
            elif layer != "M7":
                return False
            return overlaps(box, x1, x2) if box[0] != box[2] else x1 < box[0] < x2

        straps = [item for item in layout.special if in_band(item)]
        wires = [item for item in layout.wires if in_band(item)]
        pins = [name for name, pin in layout.pins.items()
                if pin["layer"] == "M7" and pin["at"] and x1 < pin["at"][0] < x2]
        failures.check(not straps and not wires and not pins, f"band {number} free",
                       f"{len(straps)} supply shapes, {len(wires)} signal shapes and {len(pins)} pins "
                       f"of the block on M7 inside it")


def check_upper_widths(layout, failures):
    wide = [(layer, round(min(box[2] - box[0], box[3] - box[1]), 3)) for layer, box, _ in layout.special + layout.wires
            if layer in ("M7", "M8", "M9") and min(box[2] - box[0], box[3] - box[1]) > MAX_UPPER_WIDTH + 1e-6]
    failures.check(not wide, "upper metal widths", f"{len(wide)} shapes on M7 to M9 wider than {MAX_UPPER_WIDTH} um "
                   f"{wide[:3] if wide else ''}")


def check_sources(layout, sources_file, failures):
    """Each feed point that sign-off is given must lie on an M9 wire of its net."""
    if not os.path.exists(sources_file):
        failures.check(False, "bump sources", f"no {sources_file}")
        return
    with open(sources_file, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    missing = []
    count = 0
    for net in ("VDD", "VSS"):
        shapes = [box for layer, box, owner in layout.special if owner == net and layer in ("M9",)]
        for layer, x, y in sources.get(net, []):
            count += 1
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in shapes):
                missing.append(f"{net} ({x}, {y})")
    failures.check(count > 0 and not missing, "bump sources",
                   f"{count} feed points in {sources_file}, {len(missing)} off the M9 straps "
                   f"{missing[:3] if missing else ''}")


def check_pins(layout, failures):
    x1, y1, x2, y2 = layout.die
    sides = {"west": lambda p: abs(p[0] - x1) < 0.5, "east": lambda p: abs(p[0] - x2) < 0.5,
             "south": lambda p: abs(p[1] - y1) < 0.5, "north": lambda p: abs(p[1] - y2) < 0.5}
    wrong = defaultdict(list)
    counted = defaultdict(int)
    for name, pin in layout.pins.items():
        if name in ("VDD", "VSS"):
            continue
        for pattern, side in PIN_EDGES:
            if re.match(pattern, name):
                counted[side] += 1
                if pin["at"] is None or not sides[side](pin["at"]):
                    wrong[side].append(name)
                break
        else:
            wrong["unplanned"].append(name)
    for side in ("west", "east", "south", "north"):
        failures.check(counted[side] > 0 and not wrong[side], f"pins {side}",
                       f"{counted[side]} ports, misplaced: {wrong[side][:5] or 'none'}")
    failures.check(not wrong["unplanned"], "pins planned", f"ports of no group: {wrong['unplanned'][:5] or 'none'}")
    middle = (x1 + x2) / 2
    for name in ("clk", "rst_n"):
        pin = layout.pins.get(name)
        ok = pin is not None and pin["at"] is not None and abs(pin["at"][0] - middle) <= (x2 - x1) / 6
        failures.check(ok, f"pin {name} centre", f"at {pin['at'] if pin else None}, die middle {middle:.1f}")


def macro_boxes(layout, sizes):
    boxes = {}
    for name, (master, where) in layout.components.items():
        if master.startswith("fakeram") and where:
            width, height = sizes[master]
            if where[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, where[2], (where[0], where[1], where[0] + width, where[1] + height))
    return boxes


def check_macros(layout, sizes, failures):
    boxes = macro_boxes(layout, sizes)
    bad = [f"{name} {orient}" for name, (_, orient, _) in boxes.items() if orient not in ORIENTS]
    failures.check(not bad, "macro orientations legal", f"R0, R180, MX or MY only; others: {bad or 'none'}")

    hd = sorted((box[0], box[1], ORIENTS.get(orient, orient), name) for name, (master, orient, box)
                in boxes.items() if master == "fakeram7_256x256")
    columns = defaultdict(list)
    for x, y, orient, name in hd:
        columns[round(x, 1)].append((y, orient, name))
    stacked = sorted((x, members) for x, members in columns.items() if len(members) == 3)
    ok = len(hd) == 7 and len(stacked) == 2
    detail = f"{len(hd)} hard-decision macros, {len(stacked)} columns of three"
    if ok:
        (left_x, left), (right_x, right) = stacked
        channel = right_x - (left_x + sizes["fakeram7_256x256"][0])
        lone = [item for item in hd if round(item[0], 1) not in (left_x, right_x)]
        ok = (all(orient == "MY" for _, orient, _ in left) and all(orient == "R0" for _, orient, _ in right)
              and CHANNEL[0] <= channel <= CHANNEL[1] and len(lone) == 1 and lone[0][2] in ("MY", "R0"))
        detail += (f", west column {sorted({o for _, o, _ in left})}, east column {sorted({o for _, o, _ in right})}, "
                   f"channel {channel:.2f} um, seventh {lone[0][2] if lone else None}")
    failures.check(ok, "hard-decision macros as planned", detail)

    syn = sorted((box[0], ORIENTS.get(orient, orient)) for name, (master, orient, box)
                 in boxes.items() if master == "fakeram7_256x32")
    stacks = defaultdict(set)
    for x, orient in syn:
        stacks[round(x, 1)].add(orient)
    order = [stacks[x] for x in sorted(stacks)]
    failures.check(len(syn) == 4 and order == [{"MY"}, {"R0"}], "syndrome macros as planned",
                   f"{len(syn)} macros in stacks {order}, pins facing between them")

    intruders = []
    halos = [(name, (b[0] - HALO + 1e-3, b[1] - HALO + 1e-3, b[2] + HALO - 1e-3, b[3] + HALO - 1e-3))
             for name, (_, _, b) in boxes.items()]
    for name, (master, where) in layout.components.items():
        if where is None or master.startswith("fakeram"):
            continue
        width, height = sizes[master]
        cell = (where[0], where[1], where[0] + width, where[1] + height)
        for macro, halo in halos:
            if cell[0] < halo[2] and cell[2] > halo[0] and cell[1] < halo[3] and cell[3] > halo[1]:
                intruders.append(f"{name} at {macro}")
    failures.check(not intruders, "macro keep-outs", f"{len(intruders)} cells within {HALO} um of a macro "
                   f"{intruders[:3] if intruders else ''}")


def check_chains(layout, outputs, chain_file, failures):
    if not os.path.exists(chain_file):
        failures.check(False, "scan chains", f"no chain list {chain_file}")
        return
    chains = defaultdict(list)
    ports = {}
    with open(chain_file) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                ports[int(words[1])] = (words[2], words[3], int(words[4]))
            else:
                chains[int(words[0])].append(plain(words[2]))

    net_of = {}
    driver = {}
    port_net = {}
    for net, pins in layout.nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                port_net[pin] = net
            elif pin in outputs.get(layout.components[inst][0], ()):
                driver[net] = inst

    def trace(net):
        """The net behind any buffers and inverters, and whether they invert."""
        inverted = False
        while net in driver:
            master = layout.components[driver[net]][0]
            if not re.match(r"(BUF|HB|INV|CKINV)", master):
                break
            inverted ^= master.startswith(("INV", "CKINV"))
            net = net_of.get((driver[net], "A"))
        return net, inverted

    scan_enable = port_net.get("scan_en")

    def on_enable(net):
        return trace(net) == (scan_enable, False)

    flops = {name for name, (master, _) in layout.components.items() if master.startswith("SDFH")}
    plain_flops = [name for name, (master, _) in layout.components.items() if master.startswith("DFF")]
    listed = [name for chain in chains.values() for name in chain]
    lengths = sorted(len(chain) for chain in chains.values())
    failures.check(len(chains) == CHAIN_COUNT and len(ports) == CHAIN_COUNT, "scan chain count",
                   f"{len(chains)} chains listed, lengths {lengths[0] if lengths else 0} to {lengths[-1] if lengths else 0}")
    failures.check(set(listed) == flops and len(listed) == len(flops) and not plain_flops, "scan flops all chained",
                   f"{len(flops)} scan flops, {len(listed)} listed, {len(set(listed) - flops)} unknown, "
                   f"{len(flops - set(listed))} left out, {len(plain_flops)} flops without scan")

    broken = []
    for index, chain in sorted(chains.items()):
        scan_in, scan_out, length = ports[index]
        if length != len(chain):
            broken.append(f"chain {index} length {len(chain)} against {length}")
        previous = port_net.get(scan_in)
        for flop in chain:
            if previous is None or trace(net_of.get((flop, "SI"))) != (previous, False):
                broken.append(f"chain {index} at {flop}")
                break
            previous = net_of.get((flop, "QN"))
        else:
            ends = []
            for net, pins in layout.nets.items():
                if ("PIN", scan_out) not in pins or net not in driver:
                    continue
                # past the port buffer, if any, to the gate
                while net in driver and layout.components[driver[net]][0].startswith("BUF"):
                    net = net_of.get((driver[net], "A"))
                gate = driver.get(net)
                if gate is not None and layout.components[gate][0].startswith("AND2"):
                    inputs = [net_of.get((gate, pin)) for pin in ("A", "B")]
                    traced = [trace(net) for net in inputs]
                    if (previous, False) in traced and (scan_enable, False) in traced:
                        ends.append(gate)
            if not ends:
                broken.append(f"chain {index} end {chain[-1]} does not reach {scan_out} through an AND with scan_en")
            end_master = layout.components[chain[-1]][0]
            d_net = net_of.get((chain[-1], "D"))
            if d_net is not None and any(inst == "PIN" for inst, _ in layout.nets.get(trace(d_net)[0], [])):
                broken.append(f"chain {index} ends on {chain[-1]} ({end_master}), a port register")
    failures.check(not broken, "scan chains stitched", f"{len(broken)} faults {broken[:3] if broken else ''}")

    enables = [name for name in flops if not on_enable(net_of.get((name, "SE")))]
    gates = [name for name, (master, _) in layout.components.items()
             if master.startswith("ICG") and not on_enable(net_of.get((name, "SE")))]
    root = len(layout.nets.get(scan_enable, [])) - 1
    failures.check(not enables and not gates and 0 < root <= 32, "scan enable tree",
                   f"{len(enables)} flops and {len(gates)} clock gates off the scan_en tree, "
                   f"{root} loads on the port net")


def check_layers(flow_dir, layout, failures):
    settings = []
    for path in sorted(glob.glob(os.path.join(flow_dir, "*.tcl"))):
        with open(path) as script:
            for line in script:
                match = re.search(r"set_routing_layers\s+(.*)", line.split("#")[0])
                if match:
                    settings.append((os.path.basename(path), match.group(1)))
    bad = []
    for script, arguments in settings:
        for kind, low, high in re.findall(r"-(signal|clock)\s+M(\d+)-M(\d+)", arguments):
            if int(low) < 1 or int(high) != TOP_SIGNAL_LAYER:
                bad.append(f"{script} -{kind} M{low}-M{high}")
        if "-signal" not in arguments:
            bad.append(f"{script} without -signal")
    scripts = {script for script, _ in settings}
    failures.check(settings and not bad and {"place.tcl", "route.tcl"} <= scripts, "routing layers",
                   f"{len(settings)} settings in {sorted(scripts)}, top layer M{TOP_SIGNAL_LAYER}; faults: {bad or 'none'}")
    high = [layer for layer, _, _ in layout.wires
            if not layer.startswith("VIA:") and (layer_number(layer) or 0) > TOP_SIGNAL_LAYER]
    failures.check(not high, "signal wires", f"{len(high)} signal shapes above M{TOP_SIGNAL_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/kosrae_fec", help="the flow's build folder")
    parser.add_argument("--floorplan", help="floorplan DEF (default: BUILD/floorplan/kosrae_fec.def)")
    parser.add_argument("--place", help="placed DEF (default: BUILD/place/kosrae_fec.def)")
    parser.add_argument("--chains", help="chain list (default: BUILD/place/scan_chains.txt)")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts")
    parser.add_argument("--sources", default="signoff/bump_sources.toml", help="sign-off's feed points")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    args = parser.parse_args()
    floorplan = args.floorplan or os.path.join(args.build, "floorplan", "kosrae_fec.def")
    place = args.place or os.path.join(args.build, "place", "kosrae_fec.def")
    chains = args.chains or os.path.join(args.build, "place", "scan_chains.txt")

    failures = Failures()
    for path in (floorplan, place):
        if not os.path.exists(path):
            failures.check(False, "inputs", f"missing {path}")
    if failures.count:
        return 1
    lefs = glob.glob(os.path.join(args.platform, "lef", "*.lef"))
    sizes, outputs = read_lef(lefs)
    sizes["asap7sc7p5t"] = (0.054, 0.27)

    planned = Def(floorplan)
    check_utilisation(planned, sizes, failures)
    placed = Def(place)
    check_outline(placed, failures)
    check_bands(placed, failures)
    check_upper_widths(placed, failures)
    check_sources(placed, args.sources, failures)
    check_pins(placed, failures)
    check_macros(placed, sizes, failures)
    check_chains(placed, outputs, chains, failures)
    check_layers(args.flow, placed, failures)
    print(f"{'FAIL' if failures.count else 'PASS'}: {failures.count} checks failed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
