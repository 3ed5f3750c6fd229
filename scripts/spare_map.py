#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

from check_spares import Unreadable, read_def, read_lef

SPARE = re.compile(r"^(spare_\d+)_")
SCAN_PINS = {"CLK", "SE", "SI"}


def cell_type(master):
    return master.split("_ASAP7")[0]


def state_of(name, group, directions, pins):
    """free, used or tie (the cell that drives its group's tie net)."""
    tie = f"{group}_tie"
    inputs = [pin for pin, direction in directions.items() if direction == "INPUT" and pin not in SCAN_PINS]
    driven = [pins[pin] for pin, direction in directions.items() if direction == "OUTPUT" and pin in pins]
    if tie in driven:
        return "tie"
    if not inputs:
        return "used" if driven else "free"
    if any(pins.get(pin) != tie for pin in inputs):
        return "used"
    # A spare flop stays on its scan chain, so only a combinational spare
    # must drive nothing to be free.
    if driven and "CLK" not in directions:
        return "used"
    return "free"


def main():
    parser = argparse.ArgumentParser(description="Spare cells left free in a routed DEF, by group.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEF files")
    parser.add_argument("--csv", required=True, help="table to write")
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        units, components, nets = read_def(args.def_file)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL map: cannot read the inputs: {error}")
        return 1

    pins = collections.defaultdict(dict)
    for net, members in nets.items():
        for instance, pin in members:
            pins[instance][pin] = net

    # GROUPS
    groups = collections.defaultdict(list)
    types = []
    for name, (master, x, y) in components.items():
        found = SPARE.match(name)
        if not found:
            continue
        if master not in cells:
            print(f"FAIL map: {name} is a {master}, which no LEF holds")
            return 1
        if x is None:
            print(f"FAIL map: {name} is not placed")
            return 1
        _, width, height, directions = cells[master]
        kind = cell_type(master)
        if kind not in types:
            types.append(kind)
        state = state_of(name, found.group(1), directions, pins[name])
        centre = (x / units + width / 2.0, y / units + height / 2.0)
        groups[found.group(1)].append((name, kind, state, centre))
    if not groups:
        print("FAIL map: no instance is named spare_<group>_")
        return 1

    # TABLE
    header = ["group", "x_um", "y_um", "free"] + types + ["used"]
    rows = []
    totals = collections.Counter()
    for group in sorted(groups, key=lambda name: int(name.split("_")[1])):
        members = groups[group]
        x = sum(centre[0] for _, _, _, centre in members) / len(members)
        y = sum(centre[1] for _, _, _, centre in members) / len(members)
        free = collections.Counter(kind for _, kind, state, _ in members if state == "free")
        used = [name for name, _, state, _ in members if state == "used"]
        totals.update(state for _, _, state, _ in members)
        rows.append([group, f"{x:.1f}", f"{y:.1f}", str(sum(free.values()))]
                    + [str(free[kind]) for kind in types] + [" ".join(used)])

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)

    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header) - 1)]
    for row in [header] + rows:
        print("  ".join(value.rjust(width) for value, width in zip(row, widths)) + "  " + row[-1])
    print(f"PASS map: {len(groups)} groups, {totals['free']} spare cells free, {totals['used']} used, "
          f"{totals['tie']} tie cells for the groups' inputs, written to {args.csv}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
