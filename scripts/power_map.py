#!/usr/bin/env python3
import argparse
import collections
import re
import sys

MACRO_POWER_W = {
    "fakeram_256x64": 2.0e-3,
    "fakeram7_2048x39": 2.0e-3,
    "fakeram7_256x32": 0.5e-3,
    "fakeram7_64x28": 0.5e-3,
    "fakeregfile_32x46": 0.5e-3,
}
BLOCKAGE = re.compile(r"^\s*-\s+LAYER\s+(\S+)\s.*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--power", required=True, help="the sign-off run's power/instances.tsv")
    parser.add_argument("--tile", type=float, default=20.0)
    parser.add_argument("--box-layer", default="M1",
                        help="the keep-out is the routing blockage of --box-size on this layer in the DEF")
    parser.add_argument("--box-size", type=float, nargs=2, default=(24.0, 36.0))
    args = parser.parse_args()

    # MACRO SIZES
    sizes = {}
    for lef in args.lef:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro in MACRO_POWER_W:
                sizes[macro] = (float(words[1]), float(words[3]))
    if set(sizes) != set(MACRO_POWER_W):
        sys.exit(f"no size for {sorted(set(MACRO_POWER_W) - set(sizes))}")

    # CELL POWER
    power = {}
    for line in open(args.power):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance" or fields[1] in MACRO_POWER_W:
            continue
        power[fields[0].replace("\\", "")] = float(fields[5])
    if not power:
        sys.exit("no instance power read")

    # TILES
    tile = args.tile
    grid = collections.Counter()
    unit = None
    inside = False
    placed = 0
    missing = []
    box = None
    for line in open(args.def_file):
        blockage = BLOCKAGE.match(line)
        if blockage and blockage.group(1) == args.box_layer and unit:
            found = [int(value) / unit for value in blockage.groups()[1:]]
            if (abs(found[2] - found[0] - args.box_size[0]) < 0.01
                    and abs(found[3] - found[1] - args.box_size[1]) < 0.01):
                if box is not None:
                    sys.exit(f"two {args.box_layer} routing blockages of the keep-out's size in the DEF")
                box = found
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside:
            match = COMPONENT.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            cell = match.group(2)
            x = int(match.group(3)) / unit
            y = int(match.group(4)) / unit
            if cell in MACRO_POWER_W:
                width, height = sizes[cell]
                density = MACRO_POWER_W[cell] / (width * height)
                for i in range(int(x // tile), int((x + width) // tile) + 1):
                    for j in range(int(y // tile), int((y + height) // tile) + 1):
                        overlap_x = min(x + width, (i + 1) * tile) - max(x, i * tile)
                        overlap_y = min(y + height, (j + 1) * tile) - max(y, j * tile)
                        if overlap_x > 0 and overlap_y > 0:
                            grid[(i, j)] += density * overlap_x * overlap_y
            elif name in power:
                grid[(int(x // tile), int(y // tile))] += power[name]
                placed += 1
            else:
                missing.append(name)
    if unit is None or placed == 0:
        sys.exit("no placed instance matched the power report")
    if missing:
        sys.exit(f"{len(missing)} placed instances have no power in the report, such as {missing[0]}: "
                 "the report is not this layout's")
    if box is None:
        sys.exit(f"no {args.box_layer} routing blockage for the keep-out in the DEF")

    # REPORT
    area = tile * tile
    total = sum(grid.values())
    print(f"POWER total {total * 1e3:.1f} mW over {len(grid)} tiles of {tile:g} um")
    ranked = grid.most_common()
    for (i, j), watts in ranked[:5]:
        print(f"POWER peak x {i * tile:.0f}-{(i + 1) * tile:.0f} y {j * tile:.0f}-{(j + 1) * tile:.0f} um: "
              f"{watts * 1e6 / area:.2f} uW/um2")
    x0, y0, x1, y1 = box
    tiles = [(i, j) for i in range(int(x0 // tile), int(x1 // tile) + 1)
             for j in range(int(y0 // tile), int(y1 // tile) + 1)]
    density = sum(grid[key] for key in tiles) * 1e6 / (area * len(tiles))
    print(f"POWER box {x0:g},{y0:g} to {x1:g},{y1:g} um: {density:.2f} uW/um2 over {len(tiles)} tiles")

    # The keep-out must touch the densest tile, sharing at least an edge with it. A tile within 1% of the
    # peak counts as a tie, and then every tied tile must touch it, since the peak is not decided.
    (peak_i, peak_j), peak = ranked[0]
    tied = [key for key, watts in ranked if watts >= 0.99 * peak]
    touching = [key for key in tied if x0 <= (key[0] + 1) * tile and key[0] * tile <= x1
                and y0 <= (key[1] + 1) * tile and key[1] * tile <= y1]
    if len(tied) > 1:
        print(f"POWER {len(tied)} tiles within 1% of the peak, {len(touching)} of them touch the box")
    if len(touching) == len(tied):
        print(f"POWER PASS the box touches the densest tile x {peak_i * tile:.0f}-{(peak_i + 1) * tile:.0f} "
              f"y {peak_j * tile:.0f}-{(peak_j + 1) * tile:.0f} um")
    else:
        print("POWER FAIL the box does not touch the densest tile")
        sys.exit(1)


if __name__ == "__main__":
    main()
