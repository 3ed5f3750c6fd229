#!/usr/bin/env python3
"""Steady temperature-rise estimate of the block, and the keep-out's share of its peak.

The model is the one that the plan's section Keep-out defines: the sign-off run's workload power of each standard
cell at the cell's centre, each macro at the power that the requirements give for the IR analysis spread evenly
over its area, nothing from neighbouring blocks, all of it on a 1 um grid over the die. The power enters the top
of a silicon slab of thickness t whose top is otherwise adiabatic and whose back side is isothermal; the rise at
the surface is the sum over the sources of P / (2 pi k) times the kernel

    G_t(r) = sum over n of (-1)^n / sqrt(r^2 + (2 n t)^2),   n = ..., -1, 0, 1, ...   (method of images)

and 1 / r for a semi-infinite slab. The conductivity scales the field and not its shape or the ratios that the
check judges. The keep-out is the M1 routing blockage of the keep-out's size in the DEF, and its hottest point is
the highest grid value over the grid squares that it covers or touches, so its edge is included to half a grid
step. It passes at a thickness when that value is at least --ratio of the block's peak. A miss that signoff/pending
lists carries its figure (--listed): a reading at or above it ends with exit status 3, and one below it fails
like any other miss.

--quick judges a placed DEF with the cell powers of an earlier run: placed cells that the report lacks get the
report's mean cell power, and the report's power of cells that are not placed yet (the clock tree, repair
buffers) is spread over the placed flip-flops. With it, --move tries other macro positions on the same placement
before a floorplan is drawn. The sign-off run's power on the routed DEF decides.
"""
import argparse
import math
import re
import sys

import numpy as np

from layout_files import write_rgb_png

MACRO_POWER_W = {
    "fakeram_256x64": 2.0e-3,
    "fakeram7_2048x39": 2.0e-3,
    "fakeram7_256x32": 0.5e-3,
    "fakeram7_64x28": 0.5e-3,
    "fakeregfile_32x46": 0.5e-3,
}
CONDUCTIVITY = 148.0  # W/(m K), silicon at 300 K; it scales the rise and not the ratios
THICKNESSES = "50,75,100,150,200,300,500,1000,inf"
SWAPPED = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
BLOCKAGE = re.compile(r"^\s*-\s+LAYER\s+(\S+)\s.*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


class Unreadable(Exception):
    pass


# INPUTS

def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"LEF: {error}")
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
    missing = sorted(set(MACRO_POWER_W) - set(sizes))
    if missing:
        raise Unreadable(f"no LEF size for {missing}")
    return sizes


def read_power(path, macros=None):
    """Cell powers by instance; with a dict for MACROS, the report's macro powers by instance go into it."""
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"power report: {error}")
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        raise Unreadable(f"{path} does not start with the instance and cell columns")
    header = lines[0].split("\t")
    if "total_w" not in header:
        raise Unreadable(f"{path} has no total_w column")
    total = header.index("total_w")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
        if fields[1] in MACRO_POWER_W:
            if macros is not None:
                try:
                    macros[fields[0].replace("\\", "")] = float(fields[total])
                except ValueError:
                    raise Unreadable(f"{path} line {number}: no number in the total column")
            continue
        try:
            cells[fields[0].replace("\\", "")] = (fields[1], float(fields[total]))
        except ValueError:
            raise Unreadable(f"{path} line {number}: no number in the total column")
    if not cells:
        raise Unreadable(f"{path} holds no cell power")
    return cells


def read_def(path, sizes, box_layer, box_size):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS$", text, re.M | re.S)
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES$", text, re.M | re.S)
    if not units or not die or not components:
        raise Unreadable(f"{path} has no UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())
    if die_box[0] != 0 or die_box[1] != 0:
        raise Unreadable(f"{path}: the die does not start at the origin")
    placed = []
    for item in re.split(r";\s*\n", components.group(1)):
        item = item.strip()
        if not item:
            continue
        match = re.match(r"- (\S+) (\S+)", item)
        if not match:
            raise Unreadable(f"unparsed component: {item[:80]}")
        name, master = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", item)
        if not place:
            raise Unreadable(f"component {name} is not placed")
        if master not in sizes:
            raise Unreadable(f"component {name} has master {master}, which no LEF given defines")
        width, height = sizes[master]
        orient = place.group(3)
        if orient not in SWAPPED:
            raise Unreadable(f"component {name} has orientation {orient}")
        if SWAPPED[orient]:
            width, height = height, width
        x = int(place.group(1)) / scale
        y = int(place.group(2)) / scale
        placed.append((name.replace("\\", ""), master, (x, y, x + width, y + height)))
    box = None
    if blockages:
        for line in blockages.group(1).splitlines():
            match = BLOCKAGE.match(line)
            if not match or match.group(1) != box_layer:
                continue
            found = [int(value) / scale for value in match.groups()[1:]]
            if (abs(found[2] - found[0] - box_size[0]) < 0.01
                    and abs(found[3] - found[1] - box_size[1]) < 0.01):
                if box is not None:
                    raise Unreadable(f"two {box_layer} routing blockages of the keep-out's size in the DEF")
                box = tuple(found)
    if box is None:
        raise Unreadable(f"no {box_layer} routing blockage of {box_size[0]:g} x {box_size[1]:g} um in the DEF")
    return die_box, placed, box


def move_macros(placed, moves):
    wanted = {name: (float(x), float(y)) for name, x, y in moves}
    moved = []
    for name, master, box in placed:
        if name in wanted:
            if master not in MACRO_POWER_W:
                raise Unreadable(f"{name} is not a macro")
            x, y = wanted.pop(name)
            box = (x, y, x + box[2] - box[0], y + box[3] - box[1])
        moved.append((name, master, box))
    if wanted:
        raise Unreadable(f"no instance {sorted(wanted)[0]} in the DEF")
    return moved


# POWER GRID

def spread(grid, origin, step, box, watts):
    """Adds watts spread evenly over box to the grid, by the exact overlap with each node's square."""
    x0, y0, x1, y1 = ((box[0] - origin[0]) / step + 0.5, (box[1] - origin[1]) / step + 0.5,
                      (box[2] - origin[0]) / step + 0.5, (box[3] - origin[1]) / step + 0.5)
    nx, ny = grid.shape
    columns = np.arange(max(0, int(math.floor(x0))), min(nx, int(math.ceil(x1))))
    rows = np.arange(max(0, int(math.floor(y0))), min(ny, int(math.ceil(y1))))
    overlap_x = np.clip(np.minimum(columns + 1, x1) - np.maximum(columns, x0), 0, None)
    overlap_y = np.clip(np.minimum(rows + 1, y1) - np.maximum(rows, y0), 0, None)
    area = (x1 - x0) * (y1 - y0)
    if area <= 0 or abs(overlap_x.sum() * overlap_y.sum() - area) > 1e-6 * area:
        raise Unreadable(f"a macro at {box} does not lie inside the grid")
    grid[np.ix_(columns, rows)] += watts * np.outer(overlap_x, overlap_y) / area


def grid_origin(box, step):
    """The first node, placed so that the keep-out's edges lie on grid lines."""
    return (box[0] - step * math.floor(box[0] / step), box[1] - step * math.floor(box[1] / step))


def node(origin, step, x, y):
    return int(round((x - origin[0]) / step)), int(round((y - origin[1]) / step))


def power_grid(die, placed, cells, origin, step, quick, macro_run=None):
    nx = int(math.floor((die[2] - origin[0]) / step + 0.5)) + 1
    ny = int(math.floor((die[3] - origin[1]) / step + 0.5)) + 1
    grid = np.zeros((nx, ny))
    notes = []
    macro_watts = 0.0
    cell_watts = 0.0
    unmatched = []
    flops = []
    seen = set()
    for name, master, box in placed:
        if master in MACRO_POWER_W:
            watts = MACRO_POWER_W[master]
            if macro_run is not None:
                if name not in macro_run:
                    raise Unreadable(f"macro {name} has no power in the report")
                watts = macro_run[name]
            spread(grid, origin, step, box, watts)
            macro_watts += watts
            continue
        i, j = node(origin, step, (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        i = min(nx - 1, max(0, i))
        j = min(ny - 1, max(0, j))
        if SEQUENTIAL.match(master):
            flops.append((i, j))
        if name in cells:
            seen.add(name)
            grid[i, j] += cells[name][1]
            cell_watts += cells[name][1]
        else:
            unmatched.append((i, j, name))
    absent = [name for name in cells if name not in seen and cells[name][1] > 0]
    absent_watts = sum(cells[name][1] for name in absent)
    if not quick:
        if unmatched:
            raise Unreadable(f"{len(unmatched)} placed cells have no power in the report, such as "
                             f"{unmatched[0][2]}: the report is not this layout's")
        if absent:
            raise Unreadable(f"{len(absent)} cells of the report are not in the DEF, such as {absent[0]}: "
                             "the report is not this layout's")
    else:
        mean = sum(watts for _, watts in cells.values()) / len(cells)
        for i, j, _ in unmatched:
            grid[i, j] += mean
        if absent and not flops:
            raise Unreadable("no placed flip-flop to carry the power of the cells that are not placed yet")
        for i, j in flops:
            grid[i, j] += absent_watts / len(flops)
        notes.append(f"quick: {len(unmatched)} placed cells not in the report at the mean {mean * 1e6:.2f} uW, "
                     f"{len(absent)} report cells not placed ({absent_watts * 1e3:.2f} mW) spread over "
                     f"{len(flops)} flip-flops")
        cell_watts += mean * len(unmatched) + absent_watts
    return grid, macro_watts, cell_watts, notes


# FIELD

def kernel(shape, step, thickness, images=400):
    """G_t on every offset of a grid of this shape, in 1/um, with the self term averaged over one square."""
    nx, ny = shape
    dx = np.arange(-(nx - 1), nx) * step
    dy = np.arange(-(ny - 1), ny) * step
    r2 = dx[:, None] ** 2 + dy[None, :] ** 2
    r = np.sqrt(r2)
    r[nx - 1, ny - 1] = 1.0
    g = 1.0 / r
    g[nx - 1, ny - 1] = 4.0 * math.log(1.0 + math.sqrt(2.0)) / step
    if math.isfinite(thickness):
        tail = np.zeros_like(g)
        for n in range(1, images + 1):
            tail += (-1) ** n / np.sqrt(r2 + (2.0 * n * thickness) ** 2)
        # Euler's correction for the rest of the alternating series: half of the next term
        tail += 0.5 * (-1) ** (images + 1) / np.sqrt(r2 + (2.0 * (images + 1) * thickness) ** 2)
        g += 2.0 * tail
    return g


def field(grid, step, thickness):
    """Temperature rise in K on the grid."""
    nx, ny = grid.shape
    g = kernel(grid.shape, step, thickness)
    size = (2 * nx - 1, 2 * ny - 1)
    full = np.fft.irfft2(np.fft.rfft2(grid, size) * np.fft.rfft2(g, size), size)
    rise = full[nx - 1:2 * nx - 1, ny - 1:2 * ny - 1]
    return rise * 1e6 / (2.0 * math.pi * CONDUCTIVITY)


def box_nodes(box, origin, step, shape):
    """The nodes on and inside the keep-out, whose edges lie on grid lines."""
    i0, j0 = node(origin, step, box[0], box[1])
    i1, j1 = node(origin, step, box[2], box[3])
    if i0 < 0 or j0 < 0 or i1 >= shape[0] or j1 >= shape[1]:
        raise Unreadable("the keep-out does not lie inside the die")
    return slice(i0, i1 + 1), slice(j0, j1 + 1)


def judge(rise, box, origin, step):
    peak = np.unravel_index(np.argmax(rise), rise.shape)
    columns, rows = box_nodes(box, origin, step, rise.shape)
    inside = rise[columns, rows]
    hot = np.unravel_index(np.argmax(inside), inside.shape)
    centre = node(origin, step, (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
    return {
        "peak": rise[peak],
        "peak_at": (origin[0] + peak[0] * step, origin[1] + peak[1] * step),
        "box": inside[hot],
        "box_at": (origin[0] + (columns.start + hot[0]) * step, origin[1] + (rows.start + hot[1]) * step),
        "centre": rise[centre],
        "mean": float(rise.mean()),
    }


# PICTURE

def write_png(path, rise, box, origin, peak_at, step):
    """The field as a heat map, north up, with the keep-out's outline in white and the peak in black."""
    lo = float(rise.min())
    hi = float(rise.max())
    level = (rise - lo) / (hi - lo if hi > lo else 1.0)
    stops = np.array([[0, 0, 96], [0, 128, 255], [0, 200, 80], [255, 220, 0], [230, 0, 0]], float)
    position = level * (len(stops) - 1)
    low = np.clip(np.floor(position).astype(int), 0, len(stops) - 2)
    fraction = (position - low)[..., None]
    colour = stops[low] * (1 - fraction) + stops[low + 1] * fraction
    columns, rows = box_nodes(box, origin, step, rise.shape)
    for i in (columns.start, columns.stop - 1):
        colour[i, rows] = 255
    for j in (rows.start, rows.stop - 1):
        colour[columns, j] = 255
    pi, pj = node(origin, step, *peak_at)
    colour[max(0, pi - 2):pi + 3, pj] = 0
    colour[pi, max(0, pj - 2):pj + 3] = 0
    write_rgb_png(path, np.transpose(colour, (1, 0, 2))[::-1])


# MAIN

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEFs of every master in the DEF")
    parser.add_argument("--power", required=True, help="a sign-off run's power/instances.tsv")
    parser.add_argument("--quick", action="store_true", help="a placed DEF with an earlier run's cell powers")
    parser.add_argument("--move", nargs=3, action="append", default=[], metavar=("INSTANCE", "X", "Y"),
                        help="with --quick, puts a macro's lower-left corner here, in um")
    parser.add_argument("--grid", type=float, default=1.0)
    parser.add_argument("--thickness", default=THICKNESSES, help="um, comma-separated; inf for semi-infinite")
    parser.add_argument("--ratio", type=float, default=0.95)
    parser.add_argument("--box-layer", default="M1")
    parser.add_argument("--box-size", type=float, nargs=2, default=(24.0, 36.0))
    parser.add_argument("--listed", action="append", default=[], metavar="T=PCT",
                        help="a listed miss at thickness T (um, or inf): a reading of at least PCT per cent is "
                        "reported as the listed miss, and exit status 3 tells it from a failure")
    parser.add_argument("--macro-power", choices=("requirements", "run"), default="requirements",
                        help="the macros at the requirements' IR powers (the check's model), or at the power "
                        "report's own figures for each macro instance (a reading of the model's weakness)")
    parser.add_argument("--png", help="heat map at the thinnest slab")
    parser.add_argument("--png-inf", help="heat map of the semi-infinite slab")
    args = parser.parse_args()

    try:
        thicknesses = [float(value) for value in args.thickness.split(",")]
        listed = {}
        for item in args.listed:
            thickness, _, figure = item.partition("=")
            listed[float(thickness)] = float(figure)
        if set(listed) - set(thicknesses):
            raise Unreadable(f"a listed figure is given for a thickness that is not judged: {args.listed}")
        sizes = read_sizes(args.lef)
        macro_run = {} if args.macro_power == "run" else None
        cells = read_power(args.power, macro_run)
        if macro_run is not None and not macro_run:
            raise Unreadable(f"{args.power} holds no macro power")
        die, placed, box = read_def(args.def_file, sizes, args.box_layer, args.box_size)
        if args.move and not args.quick:
            raise Unreadable("--move tries positions on a placement, so it needs --quick")
        placed = move_macros(placed, args.move)
        origin = grid_origin(box, args.grid)
        grid, macro_watts, cell_watts, notes = power_grid(die, placed, cells, origin, args.grid, args.quick,
                                                          macro_run)
        if macro_run is not None:
            missing = sorted(set(macro_run) - {name for name, master, _ in placed if master in MACRO_POWER_W})
            if missing:
                raise Unreadable(f"{len(missing)} macros of the report are not in the DEF, such as {missing[0]}")
    except (Unreadable, ValueError) as error:
        print(f"THERMAL FAIL cannot run: {error}")
        sys.exit(1)

    basis = "the requirements' IR powers" if macro_run is None else "the power report's figures"
    print(f"THERMAL power {1e3 * (macro_watts + cell_watts):.2f} mW: macros {1e3 * macro_watts:.2f} mW at "
          f"{basis}, cells {1e3 * cell_watts:.2f} mW; grid {args.grid:g} um over "
          f"{die[2]:.2f} x {die[3]:.2f} um; k = {CONDUCTIVITY:g} W/(m K)")
    for note in notes:
        print(f"THERMAL note: {note}")
    for name, x, y in args.move:
        print(f"THERMAL note: {name} moved to ({float(x):.2f}, {float(y):.2f}) um")
    print(f"THERMAL keep-out ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um")
    failed = []
    misses = []
    for thickness in thicknesses:
        rise = field(grid, args.grid, thickness)
        if not np.all(np.isfinite(rise)) or rise.max() <= 0:
            print(f"THERMAL FAIL the field at t = {thickness:g} um is not finite and positive")
            sys.exit(1)
        result = judge(rise, box, origin, args.grid)
        ratio = result["box"] / result["peak"]
        label = "semi-infinite" if not math.isfinite(thickness) else f"{thickness:g} um"
        if ratio >= args.ratio:
            verdict = "pass"
        elif thickness in listed and 100 * ratio >= listed[thickness]:
            verdict = f"listed miss (at least {listed[thickness]:g}%)"
        elif thickness in listed:
            verdict = f"FAIL, below the listed {listed[thickness]:g}%"
        else:
            verdict = "FAIL"
        print(f"THERMAL t {label}: peak {result['peak'] * 1e3:.2f} mK at ({result['peak_at'][0]:.1f}, "
              f"{result['peak_at'][1]:.1f}) um; keep-out hottest {100 * ratio:.2f}% at "
              f"({result['box_at'][0]:.1f}, {result['box_at'][1]:.1f}), centre "
              f"{100 * result['centre'] / result['peak']:.1f}%, block mean "
              f"{100 * result['mean'] / result['peak']:.1f}%: {verdict}")
        if verdict.startswith("listed"):
            misses.append(label)
        elif ratio < args.ratio:
            failed.append(label)
        if args.png and thickness == min(thicknesses):
            write_png(args.png, rise, box, origin, result["peak_at"], args.grid)
        if args.png_inf and not math.isfinite(thickness):
            write_png(args.png_inf, rise, box, origin, result["peak_at"], args.grid)
    if failed:
        print(f"THERMAL FAIL the keep-out's hottest point is below {100 * args.ratio:.0f}% of the block's peak "
              f"at t = {', '.join(failed)}")
        sys.exit(1)
    if misses:
        print(f"THERMAL LISTED the keep-out's hottest point is below {100 * args.ratio:.0f}% of the block's peak "
              f"at t = {', '.join(misses)}, and at or above the listed figures there")
        sys.exit(3)
    print(f"THERMAL PASS the keep-out's hottest point reads at least {100 * args.ratio:.0f}% of the block's "
          f"peak at every thickness given")


if __name__ == "__main__":
    main()
