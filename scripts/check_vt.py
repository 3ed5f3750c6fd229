#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}


def read_lef_classes(paths):
    """Cell name to LEF class, for every MACRO in the files."""
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                elif words[0] == "CLASS" and name is not None:
                    classes[name] = " ".join(words[1:]).rstrip(" ;")
                    name = None
    return classes


def netlist_masters(path):
    """Master of every instance in a flat Verilog netlist."""
    masters = []
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                masters.append(found.group(1))
    return masters


def def_masters(path):
    """Master of every component in a DEF file."""
    masters = []
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                masters.append(words[2])
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells of a netlist or DEF.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        classes = read_lef_classes(args.lef)
        masters = netlist_masters(args.netlist) if args.netlist else def_masters(args.def_file)
    except OSError as error:
        print(f"FAIL vt: {error}")
        return 1
    if not masters:
        print("FAIL vt: no instances found")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = set()
    for master in masters:
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
            continue
        if kind.startswith("BLOCK") or kind in PHYSICAL:
            continue
        flavor = FLAVOR.search(master)
        if flavor is None:
            unknown.add(master)
            continue
        counts[flavor.group(1)] += 1

    if unknown:
        print(f"FAIL vt: {len(unknown)} cells are in no LEF or have no threshold flavour: {' '.join(sorted(unknown)[:10])}")
        return 1

    total = sum(counts.values())
    if total == 0:
        print("FAIL vt: no standard cells found")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"cells {total}: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} vt: SLVT {share:.1f}% of cells, at most {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
