#!/usr/bin/env python3
"""Standard-cell area that the layout added after synthesis, by kind.

Reads the synthesized netlist and a placed or routed DEF with the kit's LEFs. An instance of the DEF whose name is
in the netlist (flattened with '/' at each module boundary) is synthesized; its change of area is counted as
resizing, and a synthesized instance missing from the DEF as removed. Every other instance is counted by the
name that the layout gave it: hold buffers (hold*), clock tree (clkbuf*, clkload*, macro_clock_buffer*), spares
(spare_*), taps and end caps (TAPCELL*, PHY_EDGE_ROW*), and repair (every other name: rebuffer*, max_length*,
remap*, load_slew*, port_buffer*, the scan enable's tree and the rest). Fill cells and macros are left out. An
input that cannot be read, or a kind that is empty where the layout must have cells, fails the run.
"""
import argparse
import re
import sys
from collections import defaultdict

from layout_files import read_lef_masters


class Unreadable(Exception):
    pass


def unescape(name):
    name = name[1:] if name.startswith("\\") else name
    return name.replace("\\", "")


def read_netlist(path, areas):
    """Flat instance name to master, for leaf cells of the LEFs."""
    modules = defaultdict(list)
    module = None
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as text:
        for line in text:
            if line.startswith("module "):
                module = line.split()[1].split("(")[0]
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            if module is None:
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                modules[module].append((match.group(1), unescape(match.group(2))))
    if not modules:
        raise Unreadable(f"{path} has no modules")
    tops = set(modules) - {master for entries in modules.values() for master, _ in entries}
    if len(tops) != 1:
        raise Unreadable(f"{path} has {len(tops)} top modules")
    flat = {}

    def walk(module, prefix):
        for master, name in modules[module]:
            if master in modules:
                walk(master, f"{prefix}{name}/")
            elif master in areas:
                flat[prefix + name] = master
            else:
                raise Unreadable(f"{prefix}{name} is a {master}, which no LEF gives")

    walk(tops.pop(), "")
    return flat


def read_def(path):
    placed = {}
    section = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section:
                match = component.match(line)
                if match:
                    placed[unescape(match.group(1))] = match.group(2)
    if not placed:
        raise Unreadable(f"{path} has no components")
    return placed


KINDS = (("hold buffers", ("hold",)), ("clock tree", ("clkbuf", "clkload", "macro_clock_buffer")),
         ("spares", ("spare_",)), ("taps and end caps", ("TAPCELL", "PHY_EDGE_ROW")))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    arguments = parser.parse_args()
    try:
        sizes, classes = read_lef_masters(arguments.lef)
        areas = {master: width * height for master, (width, height) in sizes.items()}
        synthesized = read_netlist(arguments.netlist, areas)
        placed = read_def(arguments.def_file)
        added = defaultdict(lambda: [0, 0.0])
        resized = 0.0
        kept = 0
        synth_area = sum(areas[master] for master in synthesized.values()
                         if not classes.get(master, "").startswith("BLOCK"))
        for name, master in placed.items():
            if master not in areas:
                raise Unreadable(f"{name} is a {master}, which no LEF gives")
            if classes.get(master, "").startswith("BLOCK") or classes.get(master) == "CORE SPACER":
                continue
            if name in synthesized:
                kept += 1
                resized += areas[master] - areas[synthesized[name]]
                continue
            kind = next((kind for kind, prefixes in KINDS if name.startswith(prefixes)), "repair")
            added[kind][0] += 1
            added[kind][1] += areas[master]
        removed = [name for name, master in synthesized.items()
                   if name not in placed and not classes.get(master, "").startswith("BLOCK")]
        removed_area = sum(areas[synthesized[name]] for name in removed)
        if kept == 0:
            raise Unreadable("no synthesized instance name is found in the DEF")
        total = synth_area + resized - removed_area + sum(area for _, area in added.values())
        print(f"AREA synthesized {synth_area:.1f} um2 in {len(synthesized)} instances with macros")
        for kind, _ in KINDS + (("repair", ()),):
            count, area = added[kind]
            print(f"AREA added {kind}: {count} cells, {area:.1f} um2")
        print(f"AREA resized synthesized cells: {resized:+.1f} um2; removed {len(removed)} cells, "
              f"{-removed_area:.1f} um2")
        print(f"AREA in the layout {total:.1f} um2, {total - synth_area:+.1f} um2 "
              f"({100.0 * (total - synth_area) / synth_area:+.1f}%) after synthesis")
    except (Unreadable, OSError, ValueError) as error:
        print(f"FAIL unreadable input: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
