#!/usr/bin/env python3
"""Workload power of one sign-off run, by kind of cell and by macro.

Reads the run folder that the sign-off power check wrote: report.json for the check's own figures,
power/instances.tsv for each instance's power (Liberty power only; the limits' macro power is added to the total
by the check and is not in the table) and activity/activity.tcl for each pin's toggle rate and time high on the
workload. Cells are counted by kind from their master and the name that the layout gave them, and each macro by
its kind, with its clock pins' edges per cycle of the core clock and its enables' share of time high. An input
that cannot be read, a figure or a kind that is missing, fails the run.

With --gated, each macro kind but the partner table must see no more clock edges than its enables open: at most
1.1 times two edges for each cycle of its clock with the enable high, plus 0.01 a core cycle. A gate that is held
open, or that is missing, fails the run with exit 3.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")

MACRO_KINDS = (("histogram banks", "fakeram_256x64", ""), ("code tables", "fakeram7_2048x39", ""),
               ("work tables", "fakeram7_256x32", ""), ("cost table", "fakeram7_64x28", "u_cost_ram"),
               ("partner table", "fakeram7_64x28", "u_partner_ram"), ("FIFO register files", "fakeregfile_32x46", ""))

CLOCK_PINS = ("clk", "wclk", "rclk")
ENABLE_PINS = ("ce_in", "wen_in", "ren_in")
ENABLE_OF = {"clk": "ce_in", "wclk": "wen_in", "rclk": "ren_in"}
PORT_OF = {"clk": "clk_core", "wclk": "clk_core", "rclk": "clk_fabric"}
UNGATED = ("partner table",)

NAMED_KINDS = (("clock tree buffers", ("clkbuf", "clkload", "macro_clock_buffer", "macro_clock_delay")),
               ("hold buffers", ("hold", "eco_hold")),
               ("repair buffers and gates", ("rebuffer", "max_length", "load_slew", "port_buffer", "remap", "split",
                                             "wire", "eco_")),
               ("spares", ("spare_",)))


class Unreadable(Exception):
    pass


def cell_kind(name, master):
    if master.startswith("ICG"):
        macro_gate = ".u_clock_gate." in name or re.search(r"\.u_rf_\w+\.u_(write|read)_gate\.", name)
        return "clock gates, macros" if macro_gate else "clock gates, registers"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    for kind, prefixes in NAMED_KINDS:
        if name.startswith(prefixes):
            return kind
    if master.startswith(("TAPCELL", "FILLER", "DECAP", "TIE")):
        return "taps, fill and ties"
    return "logic"


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Unreadable(f"{path} has an unknown header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise Unreadable(f"{path} line {number} has {len(fields)} fields")
            rows.append((fields[0], fields[1], *map(float, fields[2:6])))
    if not rows:
        raise Unreadable(f"{path} has no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as text:
        for line in text:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Unreadable(f"{path} has no activity lines")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="sign-off run folder with report.json, power/ and activity/")
    parser.add_argument("--period", type=float, default=1000.0, help="core clock period in ps")
    parser.add_argument("--gated", action="store_true", help="check that every gated macro clock follows its enable")
    arguments = parser.parse_args()
    try:
        with open(f"{arguments.run}/report.json") as text:
            figures = json.load(text).get("figures", {})
        missing = [name for name in FIGURES if name not in figures]
        if missing:
            raise Unreadable(f"report.json lacks {', '.join(missing)}")
        rows = read_instances(f"{arguments.run}/power/instances.tsv")
        activity = read_activity(f"{arguments.run}/activity/activity.tcl")
        cycles_per_second = 1e12 / arguments.period

        print(f"POWER run {arguments.run}")
        for name in FIGURES:
            unit = "ns" if name == "workload_ns" else "mW"
            print(f"POWER {name:24s} {figures[name]:10.2f} {unit}")

        cells = defaultdict(lambda: [0, 0.0])
        macros = defaultdict(list)
        for name, master, internal, switching, leakage, total in rows:
            kind = next((kind for kind, macro, part in MACRO_KINDS if master == macro and part in name), None)
            if kind:
                macros[kind].append((name, total))
            elif master.startswith(("fakeram", "fakeregfile")):
                raise Unreadable(f"{name} is a {master} of no known kind")
            else:
                cells[cell_kind(name, master)][0] += 1
                cells[cell_kind(name, master)][1] += total
        if "registers" not in cells or "clock tree buffers" not in cells:
            raise Unreadable("no registers or no clock tree buffers among the instances")
        cell_total = sum(power for _, power in cells.values())
        print(f"POWER cells by kind (Liberty), {cell_total * 1e3:.2f} mW in all")
        for kind, (count, power) in sorted(cells.items(), key=lambda item: -item[1][1]):
            print(f"POWER   {kind:28s} {count:7d} {power * 1e3:8.3f} mW")

        macro_total = sum(power for entries in macros.values() for _, power in entries)
        open_gates = []
        print(f"POWER macros by kind (Liberty), {macro_total * 1e3:.2f} mW in all; clock edges per core cycle "
              f"and enable time high on the workload")
        for kind, macro, part in MACRO_KINDS:
            entries = macros.get(kind)
            if not entries:
                raise Unreadable(f"no {kind} among the instances")
            edges = defaultdict(list)
            duty = defaultdict(list)
            for name, _ in entries:
                for pin in CLOCK_PINS + ENABLE_PINS:
                    key = f"{name}.{pin}"
                    if key in activity:
                        rate, high = activity[key]
                        if pin in CLOCK_PINS:
                            edges[pin].append(rate / cycles_per_second)
                        else:
                            duty[pin].append(high)
            if not edges or not duty:
                raise Unreadable(f"no clock or enable activity for the {kind}")
            for name, _ in entries:
                for pin, enable in ENABLE_OF.items():
                    if f"{name}.{pin}" not in activity or not arguments.gated or kind in UNGATED:
                        continue
                    if f"{name}.{enable}" not in activity or PORT_OF[pin] not in activity:
                        raise Unreadable(f"no activity for {name}.{enable} or {PORT_OF[pin]}")
                    edges_seen = activity[f"{name}.{pin}"][0] / cycles_per_second
                    edges_open = activity[f"{name}.{enable}"][1] * activity[PORT_OF[pin]][0] / cycles_per_second
                    if edges_seen > 1.1 * edges_open + 0.01:
                        open_gates.append(f"{name}.{pin} {edges_seen:.3f} edges a cycle, its enable opens "
                                          f"{edges_open:.3f}")
            power = sum(power for _, power in entries)
            clocks = ", ".join(f"{pin} {sum(values) / len(values):.3f}" for pin, values in sorted(edges.items()))
            enables = ", ".join(f"{pin} {100.0 * sum(values) / len(values):.1f}%"
                                for pin, values in sorted(duty.items()))
            print(f"POWER   {kind:22s} {len(entries):3d} {power * 1e3:8.3f} mW  edges {clocks}  enabled {enables}")
        print(f"POWER limits' macro power (total less Liberty) "
              f"{figures['power_mw'] - (cell_total + macro_total) * 1e3:.2f} mW")
        if arguments.gated:
            for line in open_gates:
                print(f"FAIL gated clock runs beyond its enable: {line}")
            if open_gates:
                return 3
            print("PASS every gated macro clock follows its enable")
    except (Unreadable, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL unreadable input: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
