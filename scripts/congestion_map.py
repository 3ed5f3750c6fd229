#!/usr/bin/env python3
"""Congestion map of a global route: the gcells that the congestion report lists, over the macros of the DEF.

Each listed gcell is drawn red by how far its usage exceeds its capacity (orange at one track over, red at three
or more), the macros grey and the keep-out's routing blockage outlined. A count of the listed gcells by layer
direction and by histogram column and bank row is printed. An unreadable report or DEF fails the run.
"""
import argparse
import re
import sys
from collections import Counter

import numpy as np

from layout_files import read_lef_masters, write_rgb_png


class Unreadable(Exception):
    pass


def read_report(path):
    cells = []
    kind = None
    comment = None
    with open(path) as text:
        for line in text:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("comment:"):
                match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
                if not match:
                    raise Unreadable(f"unparsed comment: {line.strip()}")
                comment = tuple(int(value) for value in match.groups())
            elif line.strip().startswith("bbox"):
                match = re.search(r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
                if not match or comment is None:
                    raise Unreadable(f"unparsed box: {line.strip()}")
                cells.append((kind, comment, tuple(float(value) for value in match.groups())))
    return cells


def read_def(path, sizes):
    die, macros, keepout = None, [], None
    dbu = 1000.0
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [float(value) / dbu for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])
            elif line.startswith("    - LAYER M1 ") and keepout is None:
                values = [float(value) / dbu for value in re.findall(r"-?\d+", line.split("RECT")[1])]
                keepout = tuple(values)
            else:
                match = re.match(r"\s*-\s+(\S+)\s+(fake\w+)\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)",
                                 line)
                if match:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    macros.append((name, (float(x) / dbu, float(y) / dbu, float(x) / dbu + width,
                                          float(y) / dbu + height)))
    if die is None or not macros:
        raise Unreadable(f"{path} has no die area or no macros")
    return die, macros, keepout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="macro LEFs")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    arguments = parser.parse_args()
    try:
        sizes, _ = read_lef_masters(arguments.lef)
        cells = read_report(arguments.report)
        die, macros, keepout = read_def(arguments.def_file, sizes)
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"FAIL unreadable input: {error}")
        return 1

    scale = arguments.scale
    width, height = int(die[2] * scale) + 1, int(die[3] * scale) + 1
    image = np.full((height, width, 3), 255, float)

    def pixels(box):
        return (slice(int(box[1] * scale), int(box[3] * scale)), slice(int(box[0] * scale), int(box[2] * scale)))

    for _, box in macros:
        image[pixels(box)] = (200, 200, 200)
    banks = sorted((box for name, box in macros if "g_bank" in name), key=lambda box: (box[0], box[1]))
    columns = sorted({round(box[0], 2) for box in banks})
    rows = sorted({round(box[1], 2) for box in banks})
    counts = Counter()
    for kind, (capacity, usage, over), box in cells:
        shade = min(over, 3) / 3.0
        colour = (255, 165 * (1.0 - shade), 0)
        image[pixels(box)] = colour
        x, y = (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0
        column = next((name for name, left in zip("ABCD", columns) if left <= x <= left + 16.72), "-")
        row = sum(1 for bottom in rows if y >= bottom) - 1
        counts[(kind.split()[0], column, row)] += over
    if keepout:
        rows_slice, columns_slice = pixels(keepout)
        image[rows_slice, columns_slice.start] = image[rows_slice, columns_slice.stop - 1] = (0, 0, 0)
        image[rows_slice.start, columns_slice] = image[rows_slice.stop - 1, columns_slice] = (0, 0, 0)
    write_rgb_png(arguments.png, image[::-1])
    total = sum(over for _, (_, _, over), _ in cells)
    print(f"CONGESTION {len(cells)} gcells over capacity, {total} tracks in all")
    for (kind, column, row), over in sorted(counts.items(), key=lambda item: -item[1])[:12]:
        place = f"column {column}, bank row {row} and the gap north of it" if column != "-" else \
            f"outside the columns, from bank row {row} to the next"
        print(f"CONGESTION {kind.lower()}: {over} tracks over, {place}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
