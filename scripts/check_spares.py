#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "ENDCAP"}
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")


class Unreadable(Exception):
    pass


def read_lef(paths):
    """Cell name to (class, width, height, {pin: direction})."""
    cells = {}
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = ["", 0.0, 0.0, {}]
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not cells[name][0]:
                    cells[name][0] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    cells[name][1] = float(words[1])
                    cells[name][2] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cells[name][3][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return cells


def read_def(path):
    """Units, components {name: (master, x, y)}, and nets as {name: [(instance or PIN, pin)]}."""
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                if "PLACED" in statement or "FIXED" in statement:
                    at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                    components[statement[1]] = (statement[2], int(statement[at + 2]), int(statement[at + 3]))
                else:
                    components[statement[1]] = (statement[2], None, None)
            else:
                pins = []
                index = 2
                while index < len(statement) and statement[index] != "+" and statement[index] != ";":
                    if statement[index] == "(":
                        pins.append((statement[index + 1], statement[index + 2]))
                        index += 4
                    else:
                        index += 1
                nets[statement[1]] = pins
            statement = []
    if units is None or not components or not nets:
        raise Unreadable(f"{path} has no UNITS, COMPONENTS or NETS")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser(description="Spare cell share, reach, clocks and chains of a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--share", type=float, required=True, help="least share of instances, in percent")
    parser.add_argument("--reach", type=float, required=True, help="longest distance to a spare group, in um")
    parser.add_argument("--clock", required=True, help="port that must clock the spare flops")
    parser.add_argument("--prefix", default="spare_", help="name of a spare is PREFIX<group>_...")
    args = parser.parse_args()

    try:
        cells = read_lef(args.lef)
        units, components, nets = read_def(args.def_file)
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL spares: cannot read the inputs: {error}")
        return 1

    unknown = sorted({master for master, _, _ in components.values() if master not in cells})
    if unknown:
        print(f"FAIL spares: {len(unknown)} cells are in no LEF: {' '.join(unknown[:10])}")
        return 1
    unplaced = [name for name, (_, x, _) in components.items() if x is None]
    if unplaced:
        print(f"FAIL spares: {len(unplaced)} instances are not placed, such as {unplaced[0]}")
        return 1

    # CONNECTIVITY
    net_of = {}
    driver = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            net_of[instance, pin] = net
            if instance == "PIN":
                continue
            direction = cells[components[instance][0]][3].get(pin)
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN" and net not in driver:
                driver[net] = ("PIN", pin)

    def through_repeaters_back(net):
        """The net's first driver that is not a buffer or an inverter."""
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            instance, pin = driver[net]
            if instance == "PIN" or not REPEATER.match(components[instance][0]):
                return instance, pin
            net = net_of.get((instance, "A"))
        return None

    # SPARE GROUPS
    spare = re.compile(re.escape(args.prefix) + r"(\d+)_")
    scale = float(units)
    groups = collections.defaultdict(list)
    instances = 0
    standard = []
    for name, (master, x, y) in components.items():
        kind, width, height, _ = cells[master]
        if kind in PHYSICAL:
            continue
        instances += 1
        centre = (x / scale + width / 2.0, y / scale + height / 2.0)
        found = spare.match(name)
        if found:
            groups[found.group(1)].append((name, master, centre))
        elif kind.startswith("CORE"):
            standard.append((name, centre))
    if not groups:
        print(f"FAIL spares: no instance is named {args.prefix}<group>_")
        return 1

    failed = False
    spare_count = sum(len(members) for members in groups.values())
    share = 100.0 * spare_count / instances
    verdict = "PASS" if share >= args.share else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} share: {spare_count} spare cells in {len(groups)} groups, {share:.2f}% of {instances} "
          f"instances, at least {args.share:g}%")

    # REACH
    centres = []
    for members in groups.values():
        centres.append((sum(c[0] for _, _, c in members) / len(members),
                        sum(c[1] for _, _, c in members) / len(members)))
    far = []
    worst = 0.0
    for name, (x, y) in standard:
        nearest = min(math.hypot(x - gx, y - gy) for gx, gy in centres)
        worst = max(worst, nearest)
        if nearest > args.reach:
            far.append((nearest, name))
    verdict = "FAIL" if far else "PASS"
    failed |= bool(far)
    print(f"{verdict} reach: {len(far)} of {len(standard)} cells farther than {args.reach:g} um from a spare group "
          f"centre, worst {worst:.1f} um")
    for distance, name in sorted(far, reverse=True)[:10]:
        print(f"  {name} {distance:.1f} um")

    # SPARE FLOPS
    flops = [(name, master) for members in groups.values() for name, master, _ in members
             if "SI" in cells[master][3] and "CLK" in cells[master][3]]
    if not flops:
        print("FAIL flops: no spare scan flop found")
        return 1

    unclocked = []
    for name, _ in flops:
        net = net_of.get((name, "CLK"))
        if through_repeaters_back(net) != ("PIN", args.clock):
            unclocked.append(name)

    # Chains are followed from each scan input through repeaters to the next
    # flop's SI and on from its output, until a scan output is reached.
    loads = collections.defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance == "PIN" or cells[components[instance][0]][3].get(pin) != "OUTPUT":
                loads[net].append((instance, pin))
    on_chain = set()
    broken = []
    chain_inputs = sorted(pin for _, pin in driver.values() if pin.startswith("scan_in"))
    for start in chain_inputs:
        net = net_of.get(("PIN", start))
        visited = set()
        while True:
            step = None
            pending = [net]
            while pending and step is None:
                current = pending.pop()
                for instance, pin in loads.get(current, []):
                    if instance == "PIN" and pin.startswith("scan_out"):
                        step = ("end", None)
                    elif instance != "PIN" and pin == "SI":
                        step = ("flop", instance)
                    elif instance != "PIN" and REPEATER.match(components[instance][0]):
                        pending.append(net_of.get((instance, "Y")))
            if step is None or step[1] in visited:
                broken.append(start)
                break
            if step[0] == "end":
                break
            flop = step[1]
            visited.add(flop)
            on_chain.add(flop)
            pins = cells[components[flop][0]][3]
            net = net_of.get((flop, "QN" if "QN" in pins else "Q"))
    unchained = [name for name, _ in flops if name not in on_chain]

    for label, names, what in (("clock", unclocked, f"not clocked from {args.clock} through repeaters"),
                               ("chain", unchained, "on no scan chain")):
        verdict = "FAIL" if names or (label == "chain" and broken) else "PASS"
        failed |= verdict == "FAIL"
        print(f"{verdict} {label}: {len(names)} of {len(flops)} spare flops {what}")
        for name in names[:10]:
            print(f"  {name}")
    if broken:
        print(f"  chains from {' '.join(broken)} do not reach a scan output")
    print(f"chains: {len(chain_inputs)} followed, {len(on_chain)} flops on them")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
