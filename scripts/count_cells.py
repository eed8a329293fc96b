#!/usr/bin/env python3
"""Cells added after synthesis by stage and kind, with the cell area and core utilization of each stage."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# stage folder, log, column of the tables
STAGES = (
    ("floorplan", "floorplan/floorplan.log", "floorplan"),
    ("pdn", None, "floorplan"),
    ("place", "place/place.log", "place"),
    ("cts", "cts/cts.log", "cts"),
    ("route", "route/route.log", "route"),
    ("eco", "eco/eco.log", "ECO"),
    ("final", "final/restitch.log", "re-stitch"),
)
COLUMNS = ("floorplan", "place", "cts", "route", "ECO", "re-stitch")
COLUMN_OF = {stage: column for stage, _, column in STAGES}
CELL_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef")
SRAM_LEFS = ("fakeram7_256x256.lef", "fakeram7_256x32.lef")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
SYNTHESIZED = "synthesized logic"

# kinds by instance name, first match wins
TAPS = "taps and end caps (TAP_TAPCELL_ROW_*, PHY_EDGE_ROW_*)"
PORTS = "port buffers (input*, output*)"
CHAIN_ENDS = "scan chain end gates (scan_out_gate_*)"
SCAN_TREE = "scan-enable tree (scan_en_buffer_*, repair buffers on scan_en)"
TIES = "tie cell copies (TIEHI, TIELO)"
PLACE_REPAIR = "design repair in global placement (rebuffer*)"
DESIGN_REPAIR = "design repair buffers (load_slew*, wire*)"
SETUP_BUFFERS = "setup repair buffers (rebuffer*)"
SETUP_LOGIC = "setup repair logic (remap*)"
HOLD = "hold buffers (hold*)"
CLOCK_TREE = "clock tree buffers (clkbuf_*)"
SRAM_CLOCK = "SRAM clock buffers (sram_clock_buffer_*)"
SCAN_HOPS = "scan hop buffers (scan_hop_buffer_*)"
SCAN_HOLD = "scan hold cells (scan_hold_*)"
FILLER = "fill (FILLER_*)"
KINDS = (TAPS, PORTS, CHAIN_ENDS, SCAN_TREE, TIES, PLACE_REPAIR, DESIGN_REPAIR, SETUP_BUFFERS,
         SETUP_LOGIC, HOLD, CLOCK_TREE, SRAM_CLOCK, SCAN_HOPS, SCAN_HOLD, FILLER)
PHYSICAL_KINDS = (TAPS, FILLER)
REPAIR_BUFFER = re.compile(r"^(rebuffer|load_slew|wire)\d+$")
NAME_RULES = (
    (TAPS, r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_\d+_\d+", {"floorplan"}),
    (FILLER, r"^FILLER_\d+_\d+$", {"eco", "final"}),
    (PORTS, r"^(input|output)\d+$", {"place"}),
    (CHAIN_ENDS, r"^scan_out_gate_\d+$", {"place"}),
    (SCAN_TREE, r"^scan_en_buffer_\d+_\d+$", {"place"}),
    (CLOCK_TREE, r"^clkbuf_\w+$", {"cts"}),
    (SRAM_CLOCK, r"^sram_clock_buffer_\d+$", {"cts"}),
    (SCAN_HOPS, r"^scan_hop_buffer_\d+$", {"final"}),
    (SCAN_HOLD, r"^scan_hold_\d+$", {"final"}),
    (HOLD, r"^hold\d+$", None),
)
# the scan_en buffers of the scan step do not survive placement, because the repair replaces them with
# its own buffers, so repair buffers in the scan_en fan-out are counted with the scan-enable tree
LATE_RULES = (
    (PLACE_REPAIR, r"^rebuffer\d+$", {"place"}),
    (DESIGN_REPAIR, r"^(load_slew|wire)\d+$", None),
    (SETUP_BUFFERS, r"^rebuffer\d+$", {"cts", "route", "eco"}),
    (SETUP_LOGIC, r"^remap\d+$", {"cts", "route", "eco"}),
)


class Failed(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Sizes in um of every macro and site, and the names of the block macros."""
    sizes = {}
    sites = {}
    blocks = set()
    for path in paths:
        macro = site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SITE" and macro is None and len(words) == 2:
                    site = words[1]
                elif words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        sizes[macro] = size
                    elif site:
                        sites[site] = size
                elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "END" and words[1:2] in ([macro], [site]):
                    macro = site = None
    return sizes, sites, blocks


def read_netlist(path):
    """Instances of the synthesized netlist as {name: master}."""
    instances = {}
    declaration = re.compile(r"^(input|output|inout|wire|assign|module)\b")
    header = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
    connection = re.compile(r"^\.\w+\(.*\)\s*,?$")
    inside = False
    statement = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("/*") or text.startswith("//"):
                continue
            if statement:
                statement = not text.endswith(";")
                continue
            if inside and text == ");":
                inside = False
                continue
            if inside:
                if not connection.match(text):
                    raise Failed(f"{path} line {number} is not understood: {text[:80]}")
                continue
            if text == "endmodule":
                continue
            if declaration.match(text):
                statement = not text.endswith(";")
                continue
            match = header.match(text)
            if not match:
                raise Failed(f"{path} line {number} is not understood: {text[:80]}")
            name = match.group(2).lstrip("\\")
            if name in instances:
                raise Failed(f"{path} holds instance {name} twice")
            instances[name] = match.group(1)
            inside = True
    return instances


def read_def(path):
    """Components, rows, die, units and the nets of a DEF, the nets as their pins alone."""
    design = {"components": {}, "rows": [], "nets": {}, "declared": {}}
    section = None
    head = False
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    design["declared"][section] = int(words[1])
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    try:
                        design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]),
                                               int(words[9]), int(words[11]), int(words[12])))
                    except (IndexError, ValueError):
                        raise Failed(f"{path} line {number} is not understood: {line.strip()[:80]}")
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                if words[0] == "-":
                    name = plain(words[1])
                    if name in design["components"]:
                        raise Failed(f"{path} line {number} repeats component {name}")
                    design["components"][name] = words[2]
                elif words[0] != "+":
                    raise Failed(f"{path} line {number} is not understood: {line.strip()[:80]}")
                continue
            if words[0] == "-":
                net = plain(words[1])
                if net in design["nets"]:
                    raise Failed(f"{path} line {number} repeats net {net}")
                design["nets"][net] = []
                head = True
                words = words[2:]
            elif words[0] in ("+", "NEW"):
                head = False
            elif head and words[0] != "(":
                raise Failed(f"{path} line {number} is not understood: {line.strip()[:80]}")
            if head:
                pins = " ".join(words).split("+")[0]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins):
                    design["nets"][net].append((plain(inst), pin))
                if "+" in words or ";" in words:
                    head = False
    for section in ("COMPONENTS", "NETS"):
        found = len(design["components"] if section == "COMPONENTS" else design["nets"])
        if section not in design["declared"]:
            raise Failed(f"{path} has no {section} section")
        if design["declared"][section] != found:
            raise Failed(f"{path} declares {design['declared'][section]} {section} and lists {found}")
    if "units" not in design or len(design.get("die", [])) != 4 or not design["rows"]:
        raise Failed(f"{path} lacks UNITS, a two-point DIEAREA or ROWs")
    return design


def scan_enable_cone(design):
    """Buffers and inverters reached from the scan_en port through buffers and inverters alone."""
    components = design["components"]
    output_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin == "Y":
                output_net[inst] = net
    if "scan_en" not in design["nets"]:
        raise Failed("no net scan_en")
    cone = set()
    pending = ["scan_en"]
    while pending:
        net = pending.pop()
        for inst, pin in design["nets"][net]:
            if pin != "A" or inst in cone or not re.match(r"^(BUF|INV)", components.get(inst, "")):
                continue
            cone.add(inst)
            if inst in output_net:
                pending.append(output_net[inst])
    return cone


def kind_of(name, master, stage, cone):
    for kind, pattern, stages in NAME_RULES:
        if (stages is None or stage in stages) and re.match(pattern, name):
            return kind
    if master.startswith("TIEHI") or master.startswith("TIELO"):
        return TIES
    if name in cone and REPAIR_BUFFER.match(name):
        return SCAN_TREE
    for kind, pattern, stages in LATE_RULES:
        if (stages is None or stage in stages) and re.match(pattern, name):
            return kind
    return None


def area(instances, sizes, blocks):
    totals = Counter()
    for name, master in instances.items():
        if master not in sizes:
            raise Failed(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master in blocks:
            group = "sram"
        elif TAP.match(master):
            group = "tap"
        elif FILL.match(master):
            group = "fill"
        else:
            group = "logic"
        totals[group] += width * height
    return totals


def logic_count(instances, blocks):
    return sum(1 for master in instances.values()
               if master not in blocks and not TAP.match(master) and not FILL.match(master))


def read_log(path):
    if not os.path.exists(path):
        raise Failed(f"no log {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def log_figures(text, pattern):
    return [float(match.group(1)) for match in re.finditer(pattern, text, re.M)]


def count(value):
    return f"{value:,}"


def table(header, rows):
    """A reStructuredText simple table, numbers right-aligned."""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(row[0]).ljust(widths[0])]
        for cell, width in zip(row[1:], widths[1:]):
            numeric = re.fullmatch(r"-?[\d,.]+%?", str(cell))
            cells.append(str(cell).rjust(width) if numeric else str(cell).ljust(width))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/kosrae_fec", help="the flow's build folder")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")),
        help="the kit's platform folder")
    args = parser.parse_args()
    design_name = os.path.basename(os.path.normpath(args.build))

    # inputs
    lefs = [os.path.join(args.platform, "lef", name) for name in CELL_LEFS + SRAM_LEFS]
    files = lefs + [os.path.join(args.build, "synth", f"{design_name}.v"),
                    os.path.join(args.build, "synth", "cells_by_unit.txt")]
    files += [os.path.join(args.build, stage, f"{design_name}.def") for stage, _, _ in STAGES]
    files += [os.path.join(args.build, log) for _, log, _ in STAGES if log]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise Failed("missing " + ", ".join(missing))
    sizes, sites, blocks = read_lef(lefs)

    # synthesis
    synthesized = read_netlist(os.path.join(args.build, "synth", f"{design_name}.v"))
    report = os.path.join(args.build, "synth", "cells_by_unit.txt")
    with open(report) as handle:
        lines = [line.split() for line in handle if line.strip()]
    try:
        header = lines[0]
        total = next(words for words in lines if words[0] == "total")
        reported = int(total[header.index("cells")])
        reported_macros = int(total[header.index("macros")])
    except (StopIteration, ValueError, IndexError):
        raise Failed(f"{report} has no total line with cells and macros")
    synth_macros = sum(1 for master in synthesized.values() if master in blocks)
    if (len(synthesized), synth_macros) != (reported, reported_macros):
        raise Failed(f"the netlist holds {len(synthesized)} instances and {synth_macros} SRAMs, "
                     f"{report} reports {reported} and {reported_macros}")
    synth_logic = logic_count(synthesized, blocks)

    # set differences between consecutive stages
    added = defaultdict(Counter)
    removed = defaultdict(Counter)
    swapped = defaultdict(Counter)
    added_names = defaultdict(Counter)
    removed_buffers = Counter()
    nets = {}
    logic = {}
    areas = {"synthesis": area(synthesized, sizes, blocks)}
    component_counts = {}
    origin = {name: SYNTHESIZED for name in synthesized}
    unknown = {}
    previous = synthesized
    mismatches = []
    for stage, _, column in STAGES:
        path = os.path.join(args.build, stage, f"{design_name}.def")
        design = read_def(path)
        current = design["components"]
        cone = scan_enable_cone(design)
        for name in current.keys() - previous.keys():
            kind = kind_of(name, current[name], stage, cone)
            if kind is None:
                unknown.setdefault(stage, []).append(name)
                continue
            origin[name] = kind
            added[column][kind] += 1
            added_names[stage][re.sub(r"\d+$", "", name) if kind != TAPS else "taps"] += 1
        for name in previous.keys() - current.keys():
            removed[column][origin.get(name, SYNTHESIZED)] += 1
            if re.match(r"^(BUF|INV)", previous[name]):
                removed_buffers[stage] += 1
        for name in previous.keys() & current.keys():
            if previous[name] != current[name]:
                scan_swap = previous[name].startswith("DFFHQN") and current[name].startswith("SDFH")
                swapped[column]["scan" if scan_swap else "resized"] += 1
        if stage in unknown:
            previous = current
            continue
        logic[stage] = logic_count(current, blocks)
        nets[column] = design["declared"]["NETS"]
        areas[stage] = area(current, sizes, blocks)
        component_counts[stage] = len(current)
        if stage == "floorplan":
            floorplan = design
        previous = current
    if unknown:
        for stage, names in unknown.items():
            groups = Counter(re.sub(r"\d+", "#", name) for name in names)
            listed = ", ".join(f"{group} ({number})" for group, number in groups.most_common(20))
            print(f"FAIL cell kinds: no kind for {len(names)} of the cells added at {stage}: {listed}")
        return 1

    # running logic count against each DEF
    running = synth_logic
    for stage, _, column in STAGES:
        if stage == "pdn":
            continue
        running += sum(number for kind, number in added[column].items() if kind not in PHYSICAL_KINDS)
        running -= sum(number for kind, number in removed[column].items() if kind not in PHYSICAL_KINDS)
        last = "pdn" if stage == "floorplan" else stage
        if running != logic[last]:
            mismatches.append(f"after {column} the counts give {count(running)} logic cells, "
                              f"the DEF {count(logic[last])}")

    # table of kinds
    rows = []
    for kind in KINDS:
        counts = [added[column][kind] for column in COLUMNS]
        if any(counts):
            rows.append([kind, ""] + [count(value) for value in counts] + [count(sum(counts))])
    added_logic = [sum(value for kind, value in added[column].items() if kind not in PHYSICAL_KINDS)
                   for column in COLUMNS]
    rows.append(["added logic cells", ""] + [count(value) for value in added_logic] + [count(sum(added_logic))])
    for kind in (SYNTHESIZED,) + KINDS:
        counts = [removed[column][kind] for column in COLUMNS]
        if any(counts):
            label = f"removed: {kind.split(' (')[0]}"
            rows.append([label, ""] + [count(-value) for value in counts] + [count(-sum(counts))])
    removed_logic = [sum(value for kind, value in removed[column].items() if kind not in PHYSICAL_KINDS)
                     for column in COLUMNS]
    rows.append(["removed logic cells", ""] + [count(-value) for value in removed_logic]
                + [count(-sum(removed_logic))])
    after = [logic["pdn"], logic["place"], logic["cts"], logic["route"], logic["eco"], logic["final"]]
    rows.append(["logic cells after the stage", count(synth_logic)] + [count(value) for value in after] + [""])
    for key, label in (("scan", "name kept: scan flop swap"), ("resized", "name kept: resized or Vt swapped")):
        counts = [swapped[column][key] for column in COLUMNS]
        rows.append([label, ""] + [count(value) for value in counts] + [count(sum(counts))])
    rows.append(["nets after the stage", ""] + [count(nets[column]) for column in COLUMNS] + [""])
    print("Cells by kind and stage")
    print()
    print(table(["kind", "synthesis"] + list(COLUMNS) + ["total"], rows))
    print()

    # core from the rows
    units = floorplan["units"]
    site_height = {site: height for site, (_, height) in sites.items()}
    left = min(row[1] for row in floorplan["rows"])
    bottom = min(row[2] for row in floorplan["rows"])
    right = max(row[1] + row[3] * row[5] for row in floorplan["rows"])
    top = max(row[2] + round(site_height[row[0]] * units) * row[4] for row in floorplan["rows"])
    die = floorplan["die"]
    core_area = (right - left) * (top - bottom) / units ** 2
    margins = {left - die[0], bottom - die[1], die[2] - right, die[3] - top}
    margin_text = (f"the DIEAREA less {min(margins) / units:.3f} um on each side" if len(margins) == 1
                   else f"inside the DIEAREA by {sorted(margin / units for margin in margins)} um")

    rows = []
    for stage, label in (("synthesis", "synthesis"), ("pdn", "floorplan"), ("place", "place"), ("cts", "cts"),
                         ("route", "route"), ("eco", "ECO"), ("final", "re-stitch")):
        totals = areas[stage]
        used = totals["logic"] + totals["tap"] + totals["sram"]
        number = synth_logic if stage == "synthesis" else logic[stage]
        rows.append([label, count(number), f"{totals['logic']:,.1f}", f"{totals['tap']:,.1f}",
                     f"{totals['fill']:,.1f}", f"{totals['sram']:,.1f}", f"{100 * used / core_area:.2f}%",
                     f"{100 * (used + totals['fill']) / core_area:.2f}%"])
    print("Cell area (um2) and core utilization after each stage")
    print()
    print(table(["stage", "logic cells", "logic", "taps", "fill", "SRAMs", "utilization", "with fill"], rows))
    print()
    print(f"Core {(right - left) / units:.3f} x {(top - bottom) / units:.3f} um ({core_area:,.2f} um2), "
          f"the bounding box of the DEF's rows, which is {margin_text}. Utilization counts logic, taps and "
          "SRAMs over the core, and the synthesis row has no taps yet.")
    print()

    # log figures against the DEF
    logs = {stage: read_log(os.path.join(args.build, log)) for stage, log, _ in STAGES if log}
    checks = []

    def shown(value):
        return count(int(value)) if float(value).is_integer() else f"{value:,.3f}"

    def check(stage, label, pattern, value, rule, required=True, last=False, tolerance=0.0):
        figures = log_figures(logs[stage], pattern)
        if not figures:
            if required or value:
                checks.append([COLUMN_OF[stage], label, "no line", shown(value), rule, "FAIL"])
            return
        figure = figures[-1] if last else sum(figures)
        if rule == "equal":
            verdict = "pass" if abs(figure - value) <= tolerance else "FAIL"
        elif rule == "at most":
            verdict = "pass" if value <= figure + tolerance else "FAIL"
        else:
            verdict = "shown"
        checks.append([COLUMN_OF[stage], label, shown(figure), shown(value), rule, verdict])

    def added_matching(stage, pattern):
        return sum(number for prefix, number in added_names[stage].items() if re.match(pattern, prefix))

    check("floorplan", "instances read", r"IFP-0105\] Number of instances:\s+(\d+)", len(synthesized), "equal")
    check("floorplan", "instance area, um2", r"IFP-0103\] Total instances area:\s+([\d.]+)",
          sum(areas["synthesis"].values()), "equal", tolerance=0.002)
    check("floorplan", "core area, um2", r"IFP-0102\] Core area:\s+([\d.]+)", core_area, "equal", tolerance=0.002)
    check("floorplan", "taps and end caps", r"TAP-000[45]\] Inserted (\d+) (?:endcaps|tapcells)",
          added["floorplan"][TAPS], "equal")

    check("place", "scan chains, one end gate each", r"^scan: \d+ flops in (\d+) chains",
          added["place"][CHAIN_ENDS], "equal")
    check("place", "scan-enable buffers of the scan step", r"^scan: scan_en level \d+ has (\d+) buffers",
          added_matching("place", r"^scan_en_buffer_"), "at most")
    check("place", "port buffers", r"Inserted (\d+) (?:\S+ )?(?:input|output) buffers",
          added_matching("place", r"^(input|output)$"), "at most")
    check("place", "design repair buffers", r"RSZ-0038\] Inserted (\d+) buffers in \d+ nets",
          added_matching("place", r"^(load_slew|wire)$"), "at most", required=False)
    check("place", "cells in the usage report", r"^\s*Total\s+(\d+)\s+[\d.]+\s*$", component_counts["place"],
          "equal", last=True)
    check("place", "cell area in the usage report, um2", r"^\s*Total\s+\d+\s+([\d.]+)\s*$",
          sum(areas["place"].values()), "equal", last=True, tolerance=0.006)

    check("cts", "clock tree buffers", r"CTS-0018\]\s+Created (\d+) clock buffers", added["cts"][CLOCK_TREE],
          "equal")
    for stage in ("cts", "route", "eco"):
        check(stage, "design repair buffers", r"RSZ-0038\] Inserted (\d+) buffers in \d+ nets",
              added_matching(stage, r"^(load_slew|wire)$"), "at most", required=False)
        check(stage, "setup repair buffers", r"RSZ-0040\] Inserted (\d+) buffers\.",
              added_matching(stage, r"^rebuffer$"), "at most", required=False)
        check(stage, "hold buffers", r"RSZ-0032\] Inserted (\d+) hold buffers", added[COLUMN_OF[stage]][HOLD],
              "at most", required=False)
        check(stage, "buffers and inverters gone", r"RSZ-0059\] Removed (\d+) buffers", removed_buffers[stage],
              "shown", required=False)
    check("eco", "fill", r"DPL-0001\] Placed (\d+) filler instances", added["ECO"][FILLER], "equal")
    check("final", "scan hop buffers", r"^restitch: (\d+) buffers on long hops", added["re-stitch"][SCAN_HOPS], "equal")
    check("final", "buffers and inverters gone", r"^restitch: (\d+) buffers and inverters removed",
          removed_buffers["final"], "equal")
    # the re-stitch takes the fill out and places it again, so the log counts all of it
    check("final", "fill placed again", r"DPL-0001\] Placed (\d+) filler instances", added["re-stitch"][FILLER],
          "shown")

    print("Log figures against the DEF")
    print()
    print(table(["stage", "figure", "log", "DEF", "rule", "check"], checks))
    print()
    print("A repair can remove cells that it inserted in the same stage, so that fewer survive than the log "
          "counts. Its count of removed buffers also covers those, while the DEF's figure covers every buffer "
          "and inverter of the previous stage that is gone, remapped logic included.")
    print()

    # reconciliation
    total_added = sum(added_logic)
    total_removed = sum(removed_logic)
    final_logic = logic["final"]
    physical = component_counts["final"] - final_logic - synth_macros
    summary = (f"{count(synth_logic)} synthesized + {count(total_added)} added - {count(total_removed)} removed = "
               f"{count(synth_logic + total_added - total_removed)}, against {count(final_logic)} logic cells in "
               f"the final DEF ({count(component_counts['final'])} components less {count(physical)} taps and "
               f"fill and {synth_macros} SRAMs)")
    if synth_logic + total_added - total_removed != final_logic:
        mismatches.append(summary)
    failed = [row for row in checks if row[-1] == "FAIL"]
    for row in failed:
        print(f"FAIL cell count: {row[0]} {row[1]}: log {row[2]}, DEF {row[3]} ({row[4]})")
    for mismatch in mismatches:
        print(f"FAIL cell count: {mismatch}")
    if failed or mismatches:
        return 1
    print(f"PASS cell count: {summary}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failed, OSError) as error:
        print(f"FAIL cell count: {error}")
        sys.exit(1)
