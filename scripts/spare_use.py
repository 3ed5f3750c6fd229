#!/usr/bin/env python3
import argparse
import re
import sys

from check_spares import Unreadable, read_def

SPARE = re.compile(r"^spare_\d+_")
LISTED = 40


def spare_pins(path):
    """{spare instance: {pin: net}} from the components and nets of a DEF."""
    _, components, nets = read_def(path)
    pins = {name: {} for name in components if SPARE.match(name)}
    for net, members in nets.items():
        for instance, pin in members:
            if instance in pins:
                pins[instance][pin] = net
    return pins


def rewired(before, after):
    """Pins whose net differs, as 'PIN old > new'."""
    changes = []
    for pin in sorted(set(before) | set(after)):
        if before.get(pin) != after.get(pin):
            changes.append(f"{pin} {before.get(pin, '-')} > {after.get(pin, '-')}")
    return changes


def main():
    parser = argparse.ArgumentParser(description="Spare cells that each step of a metal-only change rewired.")
    parser.add_argument("--base", required=True, help="DEF of the base revision")
    parser.add_argument("--step", action="append", required=True, help="NAME=DEF, in the order the steps apply")
    parser.add_argument("--limit", type=int, required=True, help="most spare cells that one step may use")
    args = parser.parse_args()

    try:
        previous = spare_pins(args.base)
        steps = []
        for step in args.step:
            name, path = step.split("=", 1)
            steps.append((name, spare_pins(path)))
    except (OSError, ValueError, IndexError, Unreadable) as error:
        print(f"FAIL spares: cannot read the inputs: {error}")
        return 1
    if not previous:
        print("FAIL spares: the base has no instance named spare_<group>_")
        return 1

    # STEPS
    failed = False
    used_in_all = set()
    for name, current in steps:
        if set(current) != set(previous):
            lost = len(set(previous) - set(current))
            gained = len(set(current) - set(previous))
            print(f"FAIL {name}: {lost} spare cells removed and {gained} added")
            failed = True
            previous = current
            continue
        used = sorted(cell for cell in current if current[cell] != previous[cell])
        verdict = "FAIL" if len(used) > args.limit else "PASS"
        failed |= verdict == "FAIL"
        print(f"{verdict} {name}: {len(used)} spare cells used, at most {args.limit}")
        for cell in used[:LISTED]:
            print(f"  {cell}: {', '.join(rewired(previous[cell], current[cell]))}")
        if len(used) > LISTED:
            print(f"  and {len(used) - LISTED} more")
        used_in_all.update(used)
        previous = current

    print(f"{len(used_in_all)} spare cells used by all steps, {len(previous) - len(used_in_all)} not touched")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
