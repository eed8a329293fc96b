#!/usr/bin/env python3
"""Picture of the placed standard cells coloured by design unit, or of the cells that an ECO changed, with the SRAMs,
the die and the M7 bands."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

import numpy as np

UNITS = [
    ("u_llr_input", "input stage", (230, 159, 0)),
    ("u_chase", "Chase decoder", (213, 70, 0)),
    ("u_builder", "builder", (0, 100, 190)),
    ("u_synstore", "syndrome store", (0, 158, 115)),
    ("u_bch0", "BCH decoder 0", (225, 130, 190)),
    ("u_bch1", "BCH decoder 1", (150, 50, 140)),
    ("u_drain", "drain", (100, 190, 240)),
    ("u_cfg", "configuration link", (140, 110, 40)),
    ("u_window", "window control", (0, 0, 0)),
]
OTHER = (165, 165, 165)
BACKGROUND = (255, 255, 255)
BAND = (226, 234, 246)
SRAM_FILL = (232, 232, 232)
OUTLINE = (40, 40, 40)
BAND_LAYER = "M7"
LEFT_OUT = ("CORE SPACER", "CORE WELLTAP")
FONT = "DejaVu-Sans"

# the picture of an ECO
CELL_GREY = (208, 208, 208)
ADDED = (213, 94, 0)
REMOVED = (0, 114, 178)
MARK_PIXELS = 5
TITLE = "Release 1.1 ECO on release 1.0's routed layout"


def fail(message):
    print(f"FAIL {os.path.basename(sys.argv[0])}: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(paths):
    """Size and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        macro = None
        definitions = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or definitions:
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    macros[macro] = {"size": None, "class": ""}
                elif words[0] in ("PIN", "OBS"):
                    macro = None
                elif macro and words[0] == "SIZE":
                    try:
                        macros[macro]["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        fail(f"{path}: SIZE of {macro} not understood: {line.strip()}")
                elif macro and words[0] == "CLASS":
                    macros[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
    missing = [name for name, macro in macros.items() if macro["size"] is None]
    if missing:
        fail(f"LEF macros without a SIZE: {', '.join(missing[:5])}")
    return macros


COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(PLACED|FIXED|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\s")
BLOCKAGE_LAYER = re.compile(r"^-\s+LAYER\s+(\S+)")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def statements(handle, first):
    """DEF statements of one section, each joined onto one line, up to its END line."""
    words = []
    number = first
    for line in handle:
        number += 1
        stripped = line.strip()
        if stripped.startswith("END "):
            return
        if not stripped or stripped.startswith("#"):
            continue
        words.append(stripped)
        if stripped.endswith(";"):
            yield number, " ".join(words) + " "
            words = []
    fail("the DEF ends inside a section")


def read_def(path):
    """Die, units, components and blockages of a DEF, read up to its special nets."""
    if not os.path.isfile(path):
        fail(f"no DEF file {path}")
    layout = {"units": None, "die": None, "components": [], "blockages": []}
    with open(path) as handle:
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(points) != 4:
                    fail(f"{path}:{number}: only a rectangular DIEAREA is drawn: {line.strip()}")
                layout["die"] = tuple(points)
            elif words[0] == "COMPONENTS":
                for where, text in statements(handle, number):
                    match = COMPONENT.match(text)
                    if not match:
                        fail(f"{path}: component near line {where} not placed or not understood: {text[:120]}")
                    name, master, _, x, y, orient = match.groups()
                    layout["components"].append((name, master, int(x), int(y), orient))
            elif words[0] == "BLOCKAGES":
                for where, text in statements(handle, number):
                    layer = BLOCKAGE_LAYER.match(text)
                    rects = RECT.findall(text)
                    if not rects and "PLACEMENT" not in text:
                        fail(f"{path}: blockage near line {where} not understood: {text[:120]}")
                    for rect in rects:
                        layout["blockages"].append((layer.group(1) if layer else None, tuple(int(v) for v in rect)))
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    if layout["units"] is None or layout["die"] is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not layout["components"]:
        fail(f"{path} has no COMPONENTS")
    return layout


def read_changes(path):
    """Added and removed cells of an ECO change list, by name, and the number of rerouted nets."""
    if not os.path.isfile(path):
        fail(f"no changes file {path}")
    changes = {"added": {}, "removed": {}}
    rerouted = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "rerouted" and len(words) in (2, 3):
                rerouted += 1
                continue
            position = None
            if words[0] == "added" and len(words) in (5, 6):
                try:
                    position = (float(words[3]), float(words[4]))
                except ValueError:
                    fail(f"{path}:{number}: position not understood: {line.strip()}")
            elif words[0] != "removed" or len(words) != 3:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            name = words[1]
            if name in changes["added"] or name in changes["removed"]:
                fail(f"{path}:{number}: cell {name} is listed twice")
            changes[words[0]][name] = (words[2], position, number)
    if not changes["added"] and not changes["removed"]:
        fail(f"{path} lists no added or removed cell")
    return changes, rerouted


def find_changes(changes, changes_path, layout, def_path, start, start_path):
    """Index of each added cell in the ECO's layout and of each removed cell in the start layout.
    Each must be in its own DEF with the listed master, and not in the other one."""
    final = {component[0]: index for index, component in enumerate(layout["components"])}
    first = {component[0]: index for index, component in enumerate(start["components"])}
    sides = {"added": (final, layout, def_path, first, start_path),
             "removed": (first, start, start_path, final, def_path)}
    found = {}
    for kind, (own, own_layout, own_path, other, other_path) in sides.items():
        found[kind] = []
        for name, (master, position, number) in changes[kind].items():
            where = f"{changes_path}:{number}"
            if name not in own and name not in other:
                fail(f"{where}: {kind} cell {name} is in neither {def_path} nor {start_path}")
            if name not in own:
                fail(f"{where}: {kind} cell {name} is not in {own_path}")
            if name in other:
                fail(f"{where}: {kind} cell {name} is also in {other_path}")
            index = own[name]
            _, own_master, x, y, _ = own_layout["components"][index]
            if own_master != master:
                fail(f"{where}: {kind} cell {name} is a {own_master} in {own_path}, not a {master}")
            scale = own_layout["units"]
            if position and max(abs(x / scale - position[0]), abs(y / scale - position[1])) > 1 / scale:
                fail(f"{where}: {kind} cell {name} is placed at ({x / scale}, {y / scale}) in {own_path}, "
                     f"not at ({position[0]}, {position[1]})")
            found[kind].append(index)
    return found


def boxes(layout, macros):
    """Lower-left and upper-right corner of each component in microns, in the order read."""
    scale = layout["units"]
    corners = np.zeros((len(layout["components"]), 4))
    for index, (name, master, x, y, orient) in enumerate(layout["components"]):
        if master not in macros:
            fail(f"component {name} is a {master}, which no LEF file defines")
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        corners[index] = (x / scale, y / scale, x / scale + width, y / scale + height)
    return corners


def unit_of(name):
    match = re.match(r"^\\?([A-Za-z][A-Za-z0-9_]*)\\?[./]", name)
    return match.group(1) if match else None


def frame(layout, height_px, margin):
    """Blank canvas with the M7 bands, and the map from microns to pixels."""
    x0, y0, x1, y1 = (value / layout["units"] for value in layout["die"])
    scale = height_px / (y1 - y0)
    width_px = int(round((x1 - x0) * scale))
    canvas = np.zeros((height_px + 2 * margin, width_px + 2 * margin, 3), dtype=np.uint8)
    canvas[:] = BACKGROUND

    def to_pixels(left, bottom, right, top):
        columns = (margin + (np.asarray(left) - x0) * scale, margin + (np.asarray(right) - x0) * scale)
        rows = (margin + (y1 - np.asarray(top)) * scale, margin + (y1 - np.asarray(bottom)) * scale)
        return columns, rows

    for layer, rect in layout["blockages"]:
        if layer == BAND_LAYER:
            (left, right), (top, bottom) = to_pixels(*(value / layout["units"] for value in rect))
            canvas[int(top):int(bottom), int(left):int(right)] = BAND
    return canvas, scale, to_pixels


def fill_box(canvas, left, top, right, bottom, colour):
    canvas[int(round(top)):int(round(bottom)), int(round(left)):int(round(right))] = colour


def outline_box(canvas, left, top, right, bottom, colour):
    left, top = int(round(left)), int(round(top))
    right, bottom = int(round(right)) - 1, int(round(bottom)) - 1
    canvas[top:bottom + 1, [left, right]] = colour
    canvas[[top, bottom], left:right + 1] = colour


def coverage(corners, groups, group_count, to_pixels, shape):
    """Fraction of each pixel covered by the cells of each group, shape (groups, rows, columns)."""
    (left, right), (top, bottom) = to_pixels(corners[:, 0], corners[:, 1], corners[:, 2], corners[:, 3])
    height, width = shape
    total = np.zeros(group_count * height * width)
    spans_x = int(np.ceil((right - left).max())) + 1
    spans_y = int(np.ceil((bottom - top).max())) + 1
    for dx in range(spans_x):
        column = np.floor(left).astype(int) + dx
        share_x = np.clip(np.minimum(right, column + 1) - np.maximum(left, column), 0, None)
        for dy in range(spans_y):
            row = np.floor(top).astype(int) + dy
            share = share_x * np.clip(np.minimum(bottom, row + 1) - np.maximum(top, row), 0, None)
            inside = (share > 0) & (column >= 0) & (column < width) & (row >= 0) & (row < height)
            index = (groups[inside] * height + row[inside]) * width + column[inside]
            total += np.bincount(index, weights=share[inside], minlength=total.size)
    return total.reshape(group_count, height, width)


def marks(shape, corners, to_pixels):
    """Pixels of the cells, each at its own size or as a square of MARK_PIXELS around its centre where it is smaller."""
    (left, right), (top, bottom) = to_pixels(corners[:, 0], corners[:, 1], corners[:, 2], corners[:, 3])
    half = MARK_PIXELS / 2
    middle_x, middle_y = (left + right) / 2, (top + bottom) / 2
    left, right = np.minimum(left, middle_x - half), np.maximum(right, middle_x + half)
    top, bottom = np.minimum(top, middle_y - half), np.maximum(bottom, middle_y + half)
    mask = np.zeros(shape, dtype=bool)
    for box in zip(left, top, right, bottom):
        fill_box(mask, *box, True)
    return mask


def stripes(shape):
    """Diagonal stripes three pixels wide."""
    rows, columns = np.indices(shape)
    return (rows + columns) // 3 % 2 == 1


def write_png(canvas, texts, path):
    """Writes the canvas through ImageMagick, with each (x, y, size, text) annotated in black on white."""
    if not shutil.which("convert"):
        fail("ImageMagick's convert is not installed")
    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "canvas.ppm")
        with open(raw, "wb") as handle:
            handle.write(b"P6 %d %d 255\n" % (canvas.shape[1], canvas.shape[0]) + canvas.tobytes())
        command = ["convert", raw, "-font", FONT, "-fill", "black", "-undercolor", "white"]
        for x, y, size, text in texts:
            command += ["-pointsize", str(size), "-annotate", f"+{x}+{y}", text]
        command += ["-strip", path]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"convert failed: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell and SRAM in the DEF")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--height", type=int, default=700, help="height of the die in pixels")
    parser.add_argument("--changes", help="ECO change list; every cell is then grey, and the added and removed "
                        "cells are marked")
    parser.add_argument("--start", help="DEF that the ECO started from, for the places of the removed cells")
    parser.add_argument("--title", default=TITLE, help="title line of the ECO picture")
    args = parser.parse_args()
    if bool(args.changes) != bool(args.start):
        parser.error("--changes and --start must be given together")

    macros = read_lef(args.lef)
    if args.changes:
        changes, rerouted = read_changes(args.changes)
    layout = read_def(args.def_path)
    corners = boxes(layout, macros)

    # the ECO's cells in its own DEF, the removed ones in the start DEF
    if args.changes:
        start = read_def(args.start)
        if start["units"] != layout["units"] or start["die"] != layout["die"]:
            fail(f"{args.start} and {args.def_path} differ in UNITS or DIEAREA")
        found = find_changes(changes, args.changes, layout, args.def_path, start, args.start)
        added = corners[found["added"]]
        removed = boxes(start, macros)[found["removed"]]

    # sort components into units, other cells, SRAMs and left-out cells
    names = [unit for unit, _, _ in UNITS]
    other = len(UNITS)
    groups = np.full(len(corners), -1)
    srams = []
    for index, (name, master, *_) in enumerate(layout["components"]):
        kind = macros[master]["class"]
        if kind.startswith("BLOCK"):
            srams.append(index)
        elif kind in LEFT_OUT:
            continue
        else:
            unit = unit_of(name)
            groups[index] = names.index(unit) if unit in names else other
    counts = np.bincount(groups[groups >= 0], minlength=other + 1)
    empty = [names[index] for index in range(other) if counts[index] == 0]
    if empty:
        fail(f"no cells of {', '.join(empty)} in {args.def_path}")

    margin = 12
    canvas, scale, to_pixels = frame(layout, args.height, margin)
    cells = groups >= 0
    shares = coverage(corners[cells], groups[cells], other + 1, to_pixels, canvas.shape[:2])

    # a pixel takes its leading unit, or grey where only other cells are. Pixels under 15% covered stay
    # blank, so that sparse areas read as sparse rather than as a unit.
    threshold = 0.15
    leading = shares[:other].argmax(axis=0)
    palette = np.array([colour for _, _, colour in UNITS], dtype=np.uint8)
    unit_pixels = shares[:other].max(axis=0) >= threshold
    other_pixels = ~unit_pixels & (shares[other] >= threshold)
    if args.changes:
        canvas[shares.sum(axis=0) >= threshold] = CELL_GREY
    else:
        canvas[unit_pixels] = palette[leading[unit_pixels]]
        canvas[other_pixels] = OTHER

    for index in srams:
        (left, right), (top, bottom) = to_pixels(*corners[index])
        fill_box(canvas, left, top, right, bottom, SRAM_FILL)
        outline_box(canvas, left, top, right, bottom, OUTLINE)

    # many added cells take the places of removed ones, so pixels of both are striped
    if args.changes:
        removed_pixels = marks(canvas.shape[:2], removed, to_pixels)
        added_pixels = marks(canvas.shape[:2], added, to_pixels)
        canvas[removed_pixels] = REMOVED
        canvas[added_pixels] = ADDED
        canvas[removed_pixels & added_pixels & stripes(canvas.shape[:2])] = REMOVED
    outline_box(canvas, margin, margin, canvas.shape[1] - margin, canvas.shape[0] - margin, OUTLINE)

    # legend beside the die
    legend_left = canvas.shape[1] + 10
    legend = np.zeros((canvas.shape[0], 300 if args.changes else 230, 3), dtype=np.uint8)
    legend[:] = BACKGROUND
    canvas = np.concatenate([canvas, legend], axis=1)
    if args.changes:
        entries = [(f"added by the ECO ({len(added):,} cells)", ADDED),
                   (f"removed by the ECO ({len(removed):,} cells)", REMOVED),
                   ("added where cells were removed", ADDED),
                   ("every other cell", CELL_GREY)]
        heading = "Cells changed by the ECO"
    else:
        entries = [(f"{label} ({unit})", colour) for unit, label, colour in UNITS]
        entries += [("other cells (top level, buffers)", OTHER)]
        heading = "Cells by unit"
    entries += [("SRAM", SRAM_FILL), (f"{BAND_LAYER} band", BAND)]
    texts = [(legend_left, margin + 14, 14, heading)]
    for row, (label, colour) in enumerate(entries):
        top = margin + 30 + 22 * row
        fill_box(canvas, legend_left, top, legend_left + 16, top + 14, colour)
        outline_box(canvas, legend_left, top, legend_left + 16, top + 14, OUTLINE)
        texts.append((legend_left + 24, top + 12, 11, label))
    if args.changes:
        top = margin + 30 + 22 * 2
        swatch = np.zeros(canvas.shape[:2], dtype=bool)
        swatch[top + 1:top + 13, legend_left + 1:legend_left + 15] = True
        canvas[swatch & stripes(canvas.shape[:2])] = REMOVED

    # scale bar
    bar_um = 50
    bar_top = margin + 30 + 22 * len(entries) + 16
    fill_box(canvas, legend_left, bar_top, legend_left + bar_um * scale, bar_top + 4, OUTLINE)
    texts.append((legend_left, bar_top + 20, 11, f"{bar_um} um, north up"))
    if args.changes:
        texts.append((legend_left, bar_top + 38, 11, f"changed cells at least {MARK_PIXELS} px wide"))
        texts.append((legend_left, bar_top + 56, 11, f"{rerouted:,} rerouted nets, not drawn"))
        texts.append((legend_left, bar_top + 82, 11, "cells: " + os.path.join(*args.def_path.split(os.sep)[-3:])))
        texts.append((legend_left, bar_top + 100, 11, "removed: " + os.path.join(*args.start.split(os.sep)[-3:])))
    else:
        texts.append((legend_left, bar_top + 38, 11, os.path.join(*args.def_path.split(os.sep)[-2:])))

    # title strip above the die
    if args.changes:
        strip = 30
        title = np.zeros((strip, canvas.shape[1], 3), dtype=np.uint8)
        title[:] = BACKGROUND
        canvas = np.concatenate([title, canvas], axis=0)
        texts = [(x, y + strip, size, text) for x, y, size, text in texts]
        texts.append((margin, 24, 16, args.title))

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    write_png(canvas, texts, args.out)

    areas = np.bincount(groups[cells], weights=(corners[cells, 2] - corners[cells, 0])
                        * (corners[cells, 3] - corners[cells, 1]), minlength=other + 1)
    print(f"{'unit':<20}{'instance':<13}{'cells':>8}{'area um2':>11}")
    for index, (unit, label, _) in enumerate(UNITS):
        print(f"{label:<20}{unit:<13}{counts[index]:>8,}{areas[index]:>11,.1f}")
    print(f"{'other cells':<33}{counts[other]:>8,}{areas[other]:>11,.1f}")
    print(f"{'SRAMs':<33}{len(srams):>8,}")
    if args.changes:
        for label, changed in (("cells added", added), ("cells removed", removed)):
            extent = ""
            if len(changed):
                extent = (f"  x {changed[:, 0].min():.1f} to {changed[:, 2].max():.1f} um,"
                          f" y {changed[:, 1].min():.1f} to {changed[:, 3].max():.1f} um")
            print(f"{label:<33}{len(changed):>8,}{extent}")
        print(f"{'nets rerouted':<33}{rerouted:>8,}")
    print(f"wrote {args.out} ({canvas.shape[1]} x {canvas.shape[0]} px, {os.path.getsize(args.out):,} bytes)")


if __name__ == "__main__":
    main()
