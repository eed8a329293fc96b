#!/usr/bin/env python3
"""Static drop at 1.25 times the peak workload's power, from the sign-off report, and the map of it."""

import argparse
import csv
import json
import os
import re
import shutil
import struct
import subprocess
import sys
import tomllib
import zlib

import numpy as np

SCALE = 1.25
LIMIT_PCT = 3.0
SUPPLY_V = 0.63
NETS = ("VDD", "VSS")
PIXELS = 400
MARGIN = 24
FONT = "DejaVu-Sans"


def fail(message):
    print(f"FAIL IR drop: {message}")
    sys.exit(1)


def read_nodes(path, net):
    """Drop in volts at each node of the voltage file, as (x, y, drop) arrays."""
    xs, ys, drops = [], [], []
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if not reader.fieldnames or not {"X location", "Y location", "Voltage"} <= set(reader.fieldnames):
            fail(f"{path} has columns {reader.fieldnames}, not X location, Y location and Voltage")
        for row in reader:
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                fail(f"{path} has a row that is not a number: {row}")
            xs.append(x)
            ys.append(y)
            drops.append(SUPPLY_V - volts if net == "VDD" else volts)
    if not drops:
        fail(f"{path} holds no nodes")
    return np.array(xs), np.array(ys), np.array(drops)


# blue through green and yellow to red
def colours(values):
    stops = np.array([[40, 60, 200], [40, 190, 90], [240, 220, 40], [220, 30, 30]], dtype=float)
    position = np.clip(values, 0.0, 1.0) * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def png_bytes(image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
            + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def white(height, width):
    return np.full((height, width, 3), 255, dtype=np.uint8)


def heat_map(nets, limit_v, path, note):
    """One panel a net under its name, the worst drop in each pixel, coloured from 0 to the limit; a scale bar in mV
    and the note below."""
    x_low = min(nodes[0].min() for nodes in nets.values())
    x_high = max(nodes[0].max() for nodes in nets.values())
    y_low = min(nodes[1].min() for nodes in nets.values())
    y_high = max(nodes[1].max() for nodes in nets.values())
    step = max(x_high - x_low, y_high - y_low) / PIXELS or 1.0
    width, height = int((x_high - x_low) / step) + 1, int((y_high - y_low) / step) + 1
    panels = []
    for xs, ys, drops in nets.values():
        worst = np.full((height, width), -1.0)
        columns = ((xs - x_low) / step).astype(int)
        rows = height - 1 - ((ys - y_low) / step).astype(int)
        np.maximum.at(worst, (rows, columns), drops * SCALE)

        # pixels between nodes take their neighbours' worst
        for _ in range(3):
            grown = worst.copy()
            grown[1:, :] = np.maximum(grown[1:, :], worst[:-1, :])
            grown[:-1, :] = np.maximum(grown[:-1, :], worst[1:, :])
            grown[:, 1:] = np.maximum(grown[:, 1:], worst[:, :-1])
            grown[:, :-1] = np.maximum(grown[:, :-1], worst[:, 1:])
            worst = np.where(worst < 0, grown, worst)
        panel = colours(worst / limit_v)
        panel[worst < 0] = (50, 50, 50)
        panels.append(panel)
    maps = np.concatenate([part for panel in panels for part in (panel, white(height, 10))][:-1], axis=1)
    span = maps.shape[1]
    bar = colours(np.linspace(0.0, 1.0, span))[None, :, :].repeat(16, axis=0)

    # scale ticks every 5 mV and at the limit
    limit_mv = 1e3 * limit_v
    values = [value for value in range(0, int(limit_mv), 5) if value < 0.85 * limit_mv] + [limit_mv]
    places = [round(value / limit_mv * (span - 1)) for value in values]
    ticks = white(5, span)
    ticks[:, places] = 0

    title_height = 28
    image = np.concatenate([white(title_height, span), maps, white(10, span), bar, ticks, white(40, span)], axis=0)
    image = np.concatenate([white(image.shape[0], MARGIN), image, white(image.shape[0], MARGIN)], axis=1)

    # lettering, placed by offset from the top centre
    centre = image.shape[1] / 2
    labels = []
    for index, net in enumerate(nets):
        middle = MARGIN + index * (width + 10) + width / 2
        labels.append((16, middle, 6, net))
    tick_top = title_height + height + 10 + 16 + 5 + 2
    for value, place in zip(values, places):
        labels.append((13, MARGIN + place, tick_top, f"{value:g}"))
    labels.append((13, centre, tick_top + 18,
                   f"static drop (mV), red at the limit of {LIMIT_PCT:g}% of {SUPPLY_V:g} V"))

    # ImageMagick treats % and a leading @ in text as escapes
    def literal(text):
        return text.replace("%", "%%").lstrip("@")

    magick = shutil.which("magick") or shutil.which("convert")
    if not magick:
        fail("ImageMagick (magick or convert) is not installed, so the map cannot be lettered")
    command = [magick, "png:-", "-font", FONT, "-fill", "black", "-gravity", "North"]
    for size, middle, top, text in labels:
        command += ["-pointsize", str(size), "-annotate", f"{round(middle - centre):+d}{top:+d}", literal(text)]
    command += ["(", "-size", f"{span}x", "-background", "white", "-fill", "black", "-font", FONT,
                "-pointsize", "13", "-gravity", "NorthWest", f"caption:{literal(note)}",
                "-bordercolor", "white", "-border", f"{MARGIN}x8", ")", "-append", "+repage", "-strip", f"png:{path}"]
    result = subprocess.run(command, input=png_bytes(image), capture_output=True)
    if result.returncode != 0 or result.stderr.strip():
        fail(f"ImageMagick could not letter the map {path} (exit {result.returncode}): "
             f"{result.stderr.decode(errors='replace').strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", default="build/signoff/kosrae_fec/report.json", help="the sign-off report")
    parser.add_argument("--limits", default="signoff/kosrae_fec.limits.toml", help="where the SRAM power is set")
    parser.add_argument("--out", default="build/kosrae_fec/ir", help="folder for the map")
    args = parser.parse_args()

    if not os.path.exists(args.report):
        fail(f"no sign-off report {args.report}")
    with open(args.report) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    check = report.get("checks", {}).get("ir", {})
    if check.get("status") not in ("pass", "fail", "open") or "ir_drop_pct" not in figures:
        fail(f"the report has no figure of a finished ir check (status {check.get('status')!r})")
    drop_pct = float(figures["ir_drop_pct"])
    drop_mv = float(figures.get("ir_drop_mv", drop_pct * SUPPLY_V * 10))
    if drop_pct > 0 and abs(drop_mv / drop_pct / 10 - SUPPLY_V) > 0.01 * SUPPLY_V:
        fail(f"{drop_mv:.2f} mV is {drop_pct:.3f}% of {drop_mv / drop_pct / 10:.3f} V, not of {SUPPLY_V} V")
    power = figures.get("power_mw")

    with open(args.limits, "rb") as handle:
        power_limits = tomllib.load(handle).get("power", {})
    macro_mw = power_limits.get("macro_mw", {})
    if not macro_mw:
        fail(f"{args.limits} sets no SRAM power")
    corner = power_limits.get("corner")
    if not corner:
        fail(f"{args.limits} names no corner for the drop")

    folder = os.path.join(os.path.dirname(args.report), "ir")
    nets = {}
    for net in NETS:
        path = os.path.join(folder, f"{net}.voltage.csv")
        if not os.path.exists(path):
            fail(f"no voltage file {path}")
        nets[net] = read_nodes(path, net)
    os.makedirs(args.out, exist_ok=True)
    picture = os.path.join(args.out, "ir_map.png")
    limit_v = LIMIT_PCT / 100 * SUPPLY_V
    sizes = {name: re.sub(r"^.*?(\d+x\d+)$", r"\1 macro", name) for name in macro_mw}
    macros = " and ".join(f"{mw:g} mW per {sizes[name]}" for name, mw in macro_mw.items())
    note = (f"Static drop at {SCALE:g} times the peak workload's power, at {corner}. It rests on the SRAM power "
            f"estimates ({macros}) and typical-only SRAM views, so the map is an estimate. Each pixel shows the "
            "worst node under it, and grey marks no node.")
    heat_map(nets, limit_v, picture, note)

    scaled_pct = SCALE * drop_pct
    sram = ", ".join(f"{mw:g} mW per {name}" for name, mw in macro_mw.items())
    lines = [
        f"Static drop at {SCALE:g} times the peak workload's power"
        + (f" ({SCALE * power:.1f} mW against {power:.1f} mW)" if power else "") + ".",
        f"Each SRAM counts its typical Liberty power and the specification's estimate ({sram}, "
        "at one access per cycle), so the map and its figures are estimates.",
        "",
        f"{'net':<6}{'nodes':>9}{'worst mV':>11}{'mean mV':>10}",
    ]
    for net, (_, _, drops) in nets.items():
        lines.append(f"{net:<6}{len(drops):>9}{SCALE * 1e3 * drops.max():>11.2f}{SCALE * 1e3 * drops.mean():>10.2f}")
    lines += ["", f"{picture}: VDD left, VSS right, each pixel the worst node under it, coloured from 0 (blue) to "
              f"{1e3 * limit_v:.1f} mV ({LIMIT_PCT:g}% of {SUPPLY_V} V, red); grey holds no node."]
    with open(os.path.join(args.out, "ir_map.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"IR drop at the workload's power: {drop_pct:.3f}% ({drop_mv:.2f} mV)")
    print(f"IR drop at {SCALE:g} times that power: {scaled_pct:.3f}% ({SCALE * drop_mv:.2f} mV), limit {LIMIT_PCT:g}%")
    print(f"map {picture}, resting on the SRAM power estimates ({sram})")
    if scaled_pct > LIMIT_PCT:
        fail(f"{scaled_pct:.3f}% at {SCALE:g} times the peak power, above {LIMIT_PCT:g}%")
    print(f"PASS IR drop: {scaled_pct:.3f}% at {SCALE:g} times the peak power, limit {LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
