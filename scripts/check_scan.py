#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of the laid-out netlist and checks each scan_out and each flop."""

import argparse
import os
import re
import subprocess
import sys

CHAINS = 16
STAGES = ("final", "route", "cts", "place")
KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
SRAM_MODELS = ("tb/models/fakeram7_256x256.v", "tb/models/fakeram7_256x32.v")


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def read_chains(path):
    """Chains as {index: (scan_in, scan_out, length, inverted, [(position, flop, parity)])}."""
    if not os.path.exists(path):
        fail(f"no chain list {path}")
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "chain":
                    chains[int(words[1])] = (words[2], words[3], int(words[4]), int(words[5]), [])
                else:
                    chains[int(words[0])][4].append((int(words[1]), words[2], int(words[3])))
            except (IndexError, KeyError, ValueError):
                fail(f"{path} line {number} is not understood: {line.strip()}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, (scan_in, scan_out, length, inverted, flops) in chains.items():
        if (scan_in, scan_out) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            fail(f"chain {index} runs from {scan_in} to {scan_out}")
        if [position for position, _, _ in flops] != list(range(1, length + 1)):
            fail(f"chain {index} declares {length} flops but lists {len(flops)} or skips a position")
    return chains


# the pdk ships RVT simulation models only, and the LVT and SLVT cells behave alike under their names
def cell_models(kit, folder):
    os.makedirs(folder, exist_ok=True)
    files = []
    for name in KIT_MODELS:
        source = os.path.join(kit, name)
        if not os.path.exists(source):
            raise FileNotFoundError(f"no cell model {source}")
        files.append(source)
        with open(source) as handle:
            text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", handle.read(), flags=re.S)
        for vt in ("L", "SL"):
            copy = os.path.join(folder, f"{vt}_{name}")
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            files.append(copy)
    return files


def write_probe(chains, netlist, path):
    """A module that samples every listed flop into value[chain][position], undoing its listed inversion."""
    with open(netlist) as handle:
        text = handle.read()
    instances = set(re.findall(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", text, flags=re.M))
    missing = [flop for chain in chains.values() for _, flop, _ in chain[4] if flop not in instances]
    if missing:
        fail(f"{len(missing)} listed flops are not scan flops of {netlist}, such as {missing[:3]}")
    lines = ["module scan_chain_probe;", "", "  task automatic sample(output logic value [16][4097]);"]
    for index, chain in sorted(chains.items()):
        for position, flop, parity in chain[4]:
            lines.append(f"    value[{index}][{position}] = scan_shift_tb.dut.\\{flop} .QN ^ 1'b{parity};")
    lines += ["  endtask", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(instances)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/kosrae_fec", help="the flow's build folder")
    parser.add_argument("--netlist", help="netlist (default: the latest of final, route, cts and place)")
    parser.add_argument("--chains", help="chain list (default: the one beside the netlist, else BUILD/place/scan_chains.txt)")
    parser.add_argument("--out", default="build/checks/scan", help="scratch folder")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE", "tools/simulate.sh"))
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PLATFORM_DIR", os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")), "verilog", "stdcell"))
    args = parser.parse_args()

    netlist = args.netlist
    if netlist is None:
        found = [os.path.join(args.build, stage, "kosrae_fec.v") for stage in STAGES]
        found = [path for path in found if os.path.exists(path)]
        if not found:
            fail(f"no netlist in {args.build}/{{{','.join(STAGES)}}}")
        netlist = found[0]
    if not os.path.exists(netlist):
        fail(f"no netlist {netlist}")
    # the chain list of the netlist's own stage, since the final stage stitches the chains again
    chain_list = args.chains or os.path.join(os.path.dirname(netlist), "scan_chains.txt")
    if not args.chains and not os.path.exists(chain_list):
        chain_list = os.path.join(args.build, "place", "scan_chains.txt")
    chains = read_chains(chain_list)
    for model in SRAM_MODELS:
        if not os.path.exists(model):
            fail(f"no SRAM model {model}")

    os.makedirs(args.out, exist_ok=True)
    chain_file = os.path.join(args.out, "chains.txt")
    with open(chain_file, "w") as handle:
        for index, chain in sorted(chains.items()):
            handle.write(f"{chain[2]} {chain[3]}\n")
    probe = os.path.join(args.out, "scan_chain_probe.sv")
    flops = write_probe(chains, netlist, probe)
    listed = sum(chain[2] for chain in chains.values())
    if listed != flops:
        fail(f"{listed} flops listed in the chains, {flops} scan flops in {netlist}")
    try:
        files = cell_models(args.kit, os.path.join(args.out, "cells")) + list(SRAM_MODELS)
    except FileNotFoundError as error:
        fail(str(error))
    files += [netlist, probe, "tests/scan/scan_shift_tb.sv"]
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")

    print(f"scan shift: {netlist}, {len(chains)} chains, {listed} flops")
    log = os.path.join(args.out, "scan.log")
    command = [args.simulate, "scan_shift_tb", file_list, f"+chains={chain_file}"]
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the simulation did not run: {error}")
    with open(log, "w") as handle:
        handle.write(run.stdout)
    lines = run.stdout.splitlines()
    for line in lines:
        if line.startswith(("chain ", "SCAN")):
            print(line)
    if run.returncode != 0 or not any(line.startswith("SCAN PASS") for line in lines):
        print("\n".join(line for line in lines[-20:] if not line.startswith(("chain ", "SCAN"))))
        fail(f"simulation exit {run.returncode}, see {log}")
    print(f"PASS scan shift: {len(chains)} chains of {min(c[2] for c in chains.values())} to "
          f"{max(c[2] for c in chains.values())} flops shift and end as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
