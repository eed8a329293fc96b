#!/usr/bin/env python3
"""Writes the floorplan's signal pin places from a DEF's PINS section as place_pin commands."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose PLACED signal pins are taken")
    parser.add_argument("--source", required=True, help="what the DEF is, for the header line")
    parser.add_argument("--out", default="flow/pins.tcl", help="place_pin commands of the signal pins")
    parser.add_argument("--scan-out", default="flow/scan_pins.tcl", help="x of each scan pin, for the scan step")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not pins:
        sys.exit(f"pin_places: no UNITS or PINS section in {args.def_file}")
    scale = int(units.group(1))
    lines = []
    scan = []
    for entry in pins.group(1).split("\n    - ")[0:]:
        entry = entry.strip().lstrip("- ")
        if not entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        name = entry.split()[0]
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            sys.exit(f"pin_places: pin {name} has no single layer shape and place")
        if place.group(1) != "PLACED":
            if name.startswith("scan_"):
                scan.append(f"  {{{name}}} {int(place.group(2)) / scale:g}")
            continue
        if place.group(4) != "N":
            sys.exit(f"pin_places: pin {name} is turned {place.group(4)}")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(shape.group(index)) for index in range(2, 6))
        x, y = int(place.group(2)), int(place.group(3))
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x / scale:g} {y / scale:g}}} "
                     f"-pin_size {{{(x1 - x0) / scale:g} {(y1 - y0) / scale:g}}}")
    if not lines:
        sys.exit(f"pin_places: no placed signal pin in {args.def_file}")
    with open(args.out, "w") as handle:
        handle.write(f"# written by scripts/pin_places.py from {args.source}\n")
        handle.write("\n".join(sorted(lines)) + "\n")
    if not scan:
        sys.exit(f"pin_places: no fixed scan pin in {args.def_file}")
    with open(args.scan_out, "w") as handle:
        handle.write(f"# written by scripts/pin_places.py from {args.source}\n")
        handle.write("set ::scan_pin_x [dict create \\\n" + " \\\n".join(sorted(scan)) + "]\n")
    print(f"pin_places: {len(lines)} pins written to {args.out}, {len(scan)} scan pins to {args.scan_out}")


if __name__ == "__main__":
    main()
