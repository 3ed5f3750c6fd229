#!/usr/bin/env python3
"""East-west routing across the histogram field, and placed cell area by zone.

Reads a routed DEF and the kit's LEFs. For each vertical edge of a histogram column it counts the routed
horizontal wire segments that cross the edge, by layer (M2, M4, M6) and by height band (the gaps between bank rows,
the banks, and what lies south of row 0 and north of row 3), and compares them with the tracks that each band
gives on each layer in this layout and in another outline whose band heights are given with --gaps. Over a bank
only M6 runs east and west, because M1 to M4 are blocked and M5 and M7 run north and south.

With --placed it also gives the placed standard-cell area of each zone between the macros, without taps, fill and
spare cells.

A crossing is a wire segment whose two ends lie on either side of the edge. Tracks are the band's height over the
layer's pitch, less what the supply rails (M2) and straps (M6) take from it, so they are an upper bound on what
the router can use. Other macros (M1 to M4 closed) and routing blockages across an edge take their height out of
a band. The bound applies to the tracks that global routing uses after its adjustment (0.25 of every layer in this
flow). M4 wires over a bank row at a column's pin edge end on the bank's pins; they are shown and not counted.
With --gaps, a gap's blocked height is taken as this layout's only where the gap keeps its height. An input that
cannot be read fails the run.
"""
import argparse
import re
import sys
from collections import defaultdict

from layout_files import read_lef_masters

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
# M2: of the seven tracks of a 0.27 um row, the one on the row edge holds the supply rail.
M2_SHARE = 6.0 / 7.0
# M6: a VDD and a VSS strap of 0.288 um, 0.096 um apart, every 5.4 um, and a track's spacing either side.
M6_SHARE = 1.0 - (2 * 0.288 + 0.096 + 2 * 0.032) / 5.4


class Unreadable(Exception):
    pass


def rotated(size, orient):
    return (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size


def read_def(path, sizes, want_nets):
    """Components with their boxes, the core's rows, and (if asked) horizontal wire segments by layer."""
    components, segments, rows, blockages = {}, defaultdict(list), [], []
    dbu = None
    section = None
    component = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    statement = ""
    with open(path) as text:
        for line in text:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("ROW "):
                words = line.split()
                rows.append(float(words[4]))
                continue
            if line.startswith("BLOCKAGES"):
                section = "blockages"
                continue
            if line.startswith("END BLOCKAGES"):
                section = None
                continue
            if section == "blockages":
                match = re.match(r"\s*-\s+LAYER\s+(\w+).*RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", line)
                if match:
                    layer, *box = match.groups()
                    blockages.append((layer, tuple(float(value) / dbu for value in box)))
                continue
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets" if want_nets else None
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                statement += line
                if ";" not in line:
                    continue
                match = component.search(" ".join(statement.split()))
                statement = ""
                if match:
                    name, master, x, y, orient = match.groups()
                    if master not in sizes:
                        raise Unreadable(f"no LEF size for {master}")
                    width, height = rotated(sizes[master], orient)
                    x0, y0 = float(x) / dbu, float(y) / dbu
                    components[name] = (master, (x0, y0, x0 + width, y0 + height))
            elif section == "nets":
                for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", line)[1:]:
                    words = part.split()
                    if not words or not words[0].startswith("M"):
                        continue
                    layer = words[0]
                    if layer not in PITCH:
                        continue
                    previous = None
                    for x_text, y_text in point.findall(part):
                        x = previous[0] if x_text == "*" else float(x_text) / dbu
                        y = previous[1] if y_text == "*" else float(y_text) / dbu
                        if previous is not None and abs(y - previous[1]) < 1e-6 and abs(x - previous[0]) > 1e-6:
                            segments[layer].append((min(x, previous[0]), max(x, previous[0]), y))
                        previous = (x, y)
    if dbu is None:
        raise Unreadable(f"{path} has no UNITS line")
    return components, segments, [y / dbu for y in rows], blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--routed", help="routed DEF, for the crossings")
    parser.add_argument("--placed", help="placed DEF, for the cell area of each zone")
    parser.add_argument("--gaps", help="another outline's three gaps between bank rows, south to north, in um, "
                        "as a,b,c; bands south of row 0 and north of row 3 are taken as this layout's")
    parser.add_argument("--bound", type=float, default=90.0,
                        help="per cent of the other outline's tracks that global routing uses")
    parser.add_argument("--adjustment", type=float, default=0.25,
                        help="share of each layer's tracks that the layout's global routing holds back")
    arguments = parser.parse_args()
    try:
        sizes, classes = read_lef_masters(arguments.lef)
        source = arguments.routed or arguments.placed
        if not source:
            raise Unreadable("give --routed or --placed")
        components, segments, rows, blockages = read_def(source, sizes, bool(arguments.routed))
        banks = sorted((box for master, box in components.values() if master == "fakeram_256x64"),
                       key=lambda box: (box[0], box[1]))
        if len(banks) != 16:
            raise Unreadable(f"{len(banks)} histogram banks found, not 16")
        columns = [banks[index:index + 4] for index in range(0, 16, 4)]
        row_bottoms = sorted({round(box[1], 3) for box in banks})
        row_tops = sorted({round(box[3], 3) for box in banks})
        if len(row_bottoms) != 4:
            raise Unreadable(f"bank rows at {row_bottoms}, not four")
        if not rows:
            raise Unreadable(f"{source} has no rows")
        core_y0 = min(rows)
        core_y1 = max(rows) + 0.27
        bands = [("south of row 0", core_y0, row_bottoms[0])]
        for index in range(4):
            bands.append((f"bank row {index}", row_bottoms[index], row_tops[index]))
            if index < 3:
                bands.append((f"gap {index}", row_tops[index], row_bottoms[index + 1]))
        bands.append(("north of row 3", row_tops[3], core_y1))
        other = None
        if arguments.gaps:
            other = [float(value) for value in arguments.gaps.split(",")]
            if len(other) != 3:
                raise Unreadable("--gaps takes three heights")
        print(f"FIELD columns at x " + ", ".join(f"{column[0][0]:.2f}-{column[0][2]:.2f}" for column in columns)
              + f"; bank rows at y " + ", ".join(f"{bottom:.2f}" for bottom in row_bottoms))

        # Other macros (M1 to M4 closed) and the routing blockages of the keep-out and its corridor that stand
        # across an edge take their height out of a gap's M2 and M4 tracks.
        others = [box for master, box in components.values()
                  if classes.get(master, "").startswith("BLOCK") and master != "fakeram_256x64"]

        def blocked(layer, x, y0, y1):
            boxes = [box for box in others if layer in ("M2", "M4")]
            boxes += [box for name, box in blockages if name == layer]
            spans = sorted((max(box[1], y0), min(box[3], y1)) for box in boxes if box[0] < x < box[2])
            total, reach = 0.0, y0
            for low, high in spans:
                if high > max(low, reach):
                    total += high - max(low, reach)
                    reach = high
            return total

        def tracks(layer, height, over_bank):
            if over_bank and layer != "M6":
                return 0.0
            share = {"M2": M2_SHARE, "M4": 1.0, "M6": M6_SHARE}[layer]
            return max(height, 0.0) / PITCH[layer] * share

        if arguments.routed:
            names = "ABCD"
            failed = False
            for index, column in enumerate(columns):
                for side, x in (("west", column[0][0]), ("east", column[0][2])):
                    counts = defaultdict(int)
                    for layer, found in segments.items():
                        for x0, x1, y in found:
                            if x0 < x < x1:
                                for band, y0, y1 in bands:
                                    if y0 <= y < y1:
                                        counts[(band, layer)] += 1
                                        break
                    total = own = theirs = 0.0
                    stubs = 0
                    print(f"EDGE column {names[index]} {side} x {x:.2f}")
                    for band, y0, y1 in bands:
                        height = y1 - y0
                        over_bank = band.startswith("bank")
                        if band.startswith("gap") and other:
                            new_height = other[int(band[-1])]
                        else:
                            new_height = height
                        line = []
                        if over_bank and counts[(band, "M4")]:
                            stubs += counts[(band, "M4")]
                            line.append(f"M4 pin wires {counts[(band, 'M4')]} (not counted)")
                        for layer in ("M2", "M4", "M6"):
                            if over_bank and layer != "M6":
                                continue
                            used = counts[(band, layer)]
                            lost = blocked(layer, x, y0, y1)
                            here = tracks(layer, height - lost, over_bank)
                            there = tracks(layer, new_height - (lost if new_height == height else 0.0), over_bank)
                            total += used
                            own += here
                            theirs += there
                            if here or used:
                                share = f"{100.0 * used / there:.0f}%" if there else "no tracks"
                                line.append(f"{layer} {used}/{here:.0f} ({share} of {there:.0f})")
                        print(f"  {band:15s} {height:6.2f} um -> {new_height:6.2f} um  " + ", ".join(line))
                    usable = theirs * (1.0 - arguments.adjustment)
                    share = 100.0 * total / usable if usable else float("inf")
                    verdict = "PASS" if share <= arguments.bound else "FAIL"
                    failed |= verdict == "FAIL"
                    print(f"{verdict} edge {names[index]} {side}: {total:.0f} crossings, {100.0 * total / own:.1f}% "
                          f"of {own:.0f} tracks here, {100.0 * total / theirs:.1f}% of {theirs:.0f} in the other "
                          f"outline and {share:.1f}% of the {usable:.0f} that global routing uses there "
                          f"(bound {arguments.bound:.0f}%), {stubs} M4 wires to the banks' pins not counted")
            if failed:
                return 1

        if arguments.placed:
            placed, _, rows, _ = read_def(arguments.placed, sizes, False)
            macros = [box for master, box in placed.values() if classes.get(master, "").startswith("BLOCK")]
            xs = sorted({round(box[0], 2) for box in macros} | {round(box[2], 2) for box in macros})
            print("ZONE x0 x1 cells_um2 (between consecutive macro edges, cells by centre)")
            area = defaultdict(float)
            for name, (master, box) in placed.items():
                if classes.get(master, "").startswith("BLOCK") or name.startswith("spare_"):
                    continue
                if master.startswith(("TAPCELL", "FILLER", "DECAP")):
                    continue
                centre = (box[0] + box[2]) / 2.0
                area[max([x for x in xs if x <= centre], default=0.0)] += (box[2] - box[0]) * (box[3] - box[1])
            for x0 in sorted(area):
                following = [x for x in xs if x > x0]
                print(f"ZONE {x0:7.2f} {following[0] if following else float('nan'):7.2f} {area[x0]:9.1f}")
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"FAIL unreadable input: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
