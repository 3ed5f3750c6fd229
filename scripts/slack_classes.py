#!/usr/bin/env python3
"""Worst setup or hold slack of each endpoint class, from the per-endpoint slack table of a sign-off run.

The plan's section Speed grade 1.1 GHz closes the block class by class. This script reads the endpoint table that a
timing run of the sign-off command writes (OUT/timing/MODE/CORNER/sta.tsv, one 'slack' row for each endpoint with
its worst startpoint), sorts every endpoint into the first class whose pattern matches, and prints for each class
the endpoint count, the count under a threshold and the worst path. With --shift every setup row is moved by the
same amount, to read a run at one period as if at another. That is exact for clk_core paths, the port budgets and
the Gray bounds, and it understates the clk_fabric rows, which keep their period. Exit 1 when a row cannot be read
or no slack row is found.
"""
import argparse
import re
import sys

# Class name, endpoint pattern, startpoint pattern (None for any). The first match wins.
CLASSES = [
    ("running minimum", r"^u_seq\.minimum_(cost|index|partner)", r"u_partner_ram\.u_macro/rd_out"),
    ("cost table inputs", r"^u_seq\.u_cost_ram\.u_macro/", None),
    ("partner table inputs", r"^u_seq\.u_partner_ram\.u_macro/", None),
    ("lane multiply", r"^g_lane\[\d+\]\.u_lane\.(partial_|multiply_)", None),
    ("lane accumulate", r"^g_lane\[\d+\]\.u_lane\.(cost_difference|symbol_sum|result_cost|accumulate_)", None),
    ("lane operands", r"^g_lane\[\d+\]\.u_lane\.", None),
    ("histogram channels", r"^u_hist\.g_channel\[", None),
    ("histogram banks", r"^u_hist\.g_bank\[", None),
    ("histogram control", r"^u_hist\.", None),
    ("work tables", r"^u_tree\.u_work\d\.u_macro/", None),
    ("tree build", r"^u_tree\.", None),
    ("code tables", r"^u_code\.", None),
    ("sequencer", r"^u_seq\.", None),
    ("token port", None, r"^tok_"),
    ("ingress", r"^u_ingress\.", None),
    ("packer", r"^u_pack\.", None),
    ("FIFO and fabric", r"^u_fifo\.", None),
    ("spares", r"^spare_", None),
    ("output ports", r"^(out_|tok_ready|scan_out)", None),
]


def class_of(end, start):
    for name, end_pattern, start_pattern in CLASSES:
        if end_pattern and not re.search(end_pattern, end):
            continue
        if start_pattern and not re.search(start_pattern, start):
            continue
        return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tsv", help="sta.tsv of one mode and corner of a sign-off timing run")
    parser.add_argument("--side", choices=["setup", "hold"], default="setup")
    parser.add_argument("--below", type=float, default=100.0, help="count endpoints under this slack, ps")
    parser.add_argument("--shift", type=float, default=0.0,
                        help="ps added to every setup slack, e.g. -91 to read a 1,000 ps run at 909 ps")
    args = parser.parse_args()

    worst = {}
    counts = {}
    under = {}
    rows = 0
    try:
        lines = open(args.tsv).read().splitlines()
    except OSError as error:
        print(f"FAIL classes: {error}")
        return 1
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            print(f"FAIL classes: line {number} is not a slack row: {line}")
            return 1
        side = {"max": "setup", "min": "hold"}.get(fields[1])
        if side is None:
            print(f"FAIL classes: line {number} has no max or min: {line}")
            return 1
        if side != args.side:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            print(f"FAIL classes: line {number} has no slack: {line}")
            return 1
        if side == "setup":
            slack += args.shift
        end, start = fields[5], fields[6]
        name = class_of(end, start)
        rows += 1
        counts[name] = counts.get(name, 0) + 1
        if slack < args.below:
            under[name] = under.get(name, 0) + 1
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)
    if rows == 0:
        print(f"FAIL classes: no {args.side} slack row in {args.tsv}")
        return 1
    print(f"{'class':22s} {'ends':>6s} {'<' + format(args.below, 'g') + ' ps':>9s} {'worst ps':>9s}  worst path")
    for name in sorted(worst, key=lambda n: worst[n][0]):
        slack, start, end = worst[name]
        print(f"{name:22s} {counts[name]:6d} {under.get(name, 0):9d} {slack:9.1f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
