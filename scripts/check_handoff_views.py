#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def read_liberty(path):
    """The library group, with simple and complex attributes by name."""
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                group.attributes[name] = unquote(" ".join(tokens[position + 1:end]))
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                args = [unquote(word) for word in tokens[position + 1:end] if word != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                    position += 1
                else:
                    group.attributes.setdefault(name, []).append(args)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after {name}")

    top = Group("", [])
    try:
        body(top)
    except (ValueError, IndexError):
        raise Unreadable(f"{path}: a group or attribute is not closed")
    libraries = top.find("library")
    if len(libraries) != 1:
        raise Unreadable(f"{path}: no single library group")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def table_value(table, templates, load):
    """Value of a delay table at its least input transition and at the given output load."""
    template = templates.get(table.args[0] if table.args else "")
    variables = {}
    indices = {}
    for axis in ("1", "2"):
        if template is not None and f"variable_{axis}" in template.attributes:
            variables[axis] = template.attributes[f"variable_{axis}"]
        for source in (template, table):
            if source is not None and f"index_{axis}" in source.attributes:
                indices[axis] = numbers(source.attributes[f"index_{axis}"][-1][0])
    rows = [numbers(row) for row in table.attributes.get("values", [[]])[-1]]
    if not rows or not rows[0]:
        raise Unreadable(f"table {table.kind}({' '.join(table.args)}) has no values")
    if len(rows) == 1 and "2" not in indices:
        rows = [[value] for value in rows[0]]
    load_axis = next((axis for axis, name in variables.items() if "capacitance" in name), None)
    if load_axis is None:
        raise Unreadable(f"table {table.kind}({' '.join(table.args)}) has no load axis")
    if load_axis == "1":
        rows = [list(column) for column in zip(*rows)]
    line = rows[0]
    loads = indices[load_axis]
    if len(loads) != len(line):
        raise Unreadable(f"table {table.kind}({' '.join(table.args)}) does not fit its index")
    if len(loads) == 1:
        return line[0]
    step = 1
    while step < len(loads) - 1 and loads[step] < load:
        step += 1
    low, high = loads[step - 1], loads[step]
    return line[step - 1] + (line[step] - line[step - 1]) * (load - low) / (high - low)


def clock_to_output(library, clock, pattern, load):
    """{pin: (earliest, latest)} of the clock-to-output arcs of the output pins that match the pattern."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unreadable("the library does not hold exactly one cell")
    pins = [pin for pin in cells[0].find("pin")]
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        if pin.attributes.get("direction") != "output" or not fnmatch.fnmatchcase(name, pattern):
            continue
        values = []
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != clock:
                continue
            if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                continue
            for table in timing.find("cell_rise") + timing.find("cell_fall"):
                values.append(table_value(table, templates, load))
        if values:
            arcs[name] = (min(values), max(values))
    return arcs


def pin_to_output(library, related, output, load):
    """(earliest, latest) of the non-check arcs from an input pin to an output pin, or None without one."""
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cell = library.find("cell")[0]
    pins = cell.find("pin")
    for bus in cell.find("bus"):
        pins.extend(bus.find("pin"))
    values = []
    for pin in pins:
        if pin.args[0] != output or pin.attributes.get("direction") != "output":
            continue
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != related:
                continue
            if timing.attributes.get("timing_type", "combinational") not in (
                    "combinational", "combinational_rise", "combinational_fall", "clear", "preset"):
                continue
            for table in timing.find("cell_rise") + timing.find("cell_fall"):
                values.append(table_value(table, templates, load))
    return (min(values), max(values)) if values else None


def liberty_pins(library):
    cell = library.find("cell")[0]
    names = {pin.args[0] for pin in cell.find("pin")}
    for bus in cell.find("bus"):
        names.update(pin.args[0] for pin in bus.find("pin"))
    return names


def read_lef(path):
    """Macro size, signal pin names and obstruction rectangles by layer."""
    size = None
    pins = set()
    obstructions = {}
    pin = use = layer = None
    in_obstructions = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "END" and pin is not None and words[1:] == [pin]:
                if use == "SIGNAL":
                    pins.add(pin)
                pin = None
            elif words[0] == "OBS":
                in_obstructions = True
            elif in_obstructions and words[0] == "LAYER":
                layer = words[1]
            elif in_obstructions and words[0] == "RECT":
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
            elif in_obstructions and words[0] == "END":
                in_obstructions = False
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    return size, pins, obstructions


def read_def_outline(path):
    """Die size in um, and the keep-out with the layers that it closes, from the DEF before its nets."""
    units = die = None
    placement = []
    routing = []
    in_blockages = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = values
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif in_blockages and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and words[0] == "-":
                rect = tuple(float(word) for word in words if re.fullmatch(r"-?\d+", word))
                if words[1] == "PLACEMENT" and "+" not in words:
                    placement.append(rect)
                elif words[1] == "LAYER":
                    routing.append((words[2], rect))
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
    if units is None or die is None or len(die) != 4:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    # The keep-out and its corridor to the north edge form one column of hard placement blockages.
    if not placement:
        return size, None, []
    placement.sort(key=lambda rect: rect[1])
    first = placement[0]
    top = first[3]
    for rect in placement[1:]:
        if rect[0] != first[0] or rect[2] != first[2] or rect[1] != top:
            return size, None, []
        top = rect[3]
    keepout = tuple(value / units for value in (first[0], first[1], first[2], top))
    layers = [layer for layer, rect in routing if rect == first]
    return size, keepout, layers


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    parser.add_argument("--clock", default="clk_fabric")
    parser.add_argument("--ports", default="out_*")
    parser.add_argument("--load", type=float, default=10.0, help="output load in the libraries' unit")
    parser.add_argument("--reset-arc", action="append", metavar="PIN=OUTPUT",
                        help="an arc that every timing view must carry (default: rst_core_n=tok_ready and "
                        "rst_fabric_n=out_valid)")
    args = parser.parse_args()
    report = Report()

    try:
        libraries = {}
        for entry in args.lib:
            corner, _, path = entry.partition("=")
            libraries[corner] = read_liberty(path)
        for corner in (args.slow, args.fast):
            if corner not in libraries:
                raise Unreadable(f"no library given for corner {corner}")
        lef_size, lef_pins, obstructions = read_lef(args.lef)
        die, keepout, keepout_layers = read_def_outline(args.layout)

        # SIZE AGAINST THE DIE
        same = all(abs(a - b) < 0.0005 for a, b in zip(lef_size, die))
        report.result("lef size", same, f"LEF {lef_size[0]:.3f} x {lef_size[1]:.3f} um, "
                      f"die {die[0]:.3f} x {die[1]:.3f} um")

        # PINS
        for corner, library in libraries.items():
            names = liberty_pins(library)
            missing = sorted(lef_pins - names)
            extra = sorted(names - lef_pins)
            report.result(f"pins {corner}", not missing and not extra,
                          f"{len(lef_pins)} in the LEF, {len(names)} in the library"
                          + (f", only in the LEF {' '.join(missing[:5])}" if missing else "")
                          + (f", only in the library {' '.join(extra[:5])}" if extra else ""))

        # KEEP-OUT
        if keepout is None:
            report.result("keep-out", False, "the DEF has no column of hard placement blockages for the keep-out")
        else:
            closed = [layer for layer in keepout_layers
                      if any(overlaps(rect, keepout) for rect in obstructions.get(layer, []))]
            state = f"closed on {' '.join(closed)}" if closed else "open"
            report.result("keep-out", bool(keepout_layers) and not closed,
                          f"({keepout[0]:.3f}, {keepout[1]:.3f}) to ({keepout[2]:.3f}, {keepout[3]:.3f}) on "
                          f"{' '.join(keepout_layers) or 'no layer'}: {state}")

        # RESET PINS TO THE HANDSHAKES
        # Each reset pin forces its handshake output low at once, so every view must carry that arc.
        for entry in args.reset_arc or ["rst_core_n=tok_ready", "rst_fabric_n=out_valid"]:
            pin, _, output = entry.partition("=")
            for corner, library in libraries.items():
                arc = pin_to_output(library, pin, output, args.load)
                report.result(f"reset arc {corner} {pin} to {output}", arc is not None,
                              f"{arc[0]:.1f} to {arc[1]:.1f} at {args.load:g}" if arc else "no arc in the view")

        # CLOCK TO OUTPUT BY CORNER
        arcs = {corner: clock_to_output(library, args.clock, args.ports, args.load)
                for corner, library in libraries.items()}
        for corner, pins in arcs.items():
            if not pins:
                raise Unreadable(f"the {corner} library has no {args.clock} arc to {args.ports}")
            latest = max(pins, key=lambda name: pins[name][1])
            earliest = min(pins, key=lambda name: pins[name][0])
            print(f"     {corner} {args.clock} to {args.ports} at {args.load:g}: latest {pins[latest][1]:.1f} "
                  f"({latest}), earliest {pins[earliest][0]:.1f} ({earliest})")
        slow, fast = arcs[args.slow], arcs[args.fast]
        common = sorted(set(slow) & set(fast))
        faster = [name for name in common if fast[name][1] < slow[name][1] and fast[name][0] < slow[name][0]]
        worst = max(common, key=lambda name: fast[name][1] / slow[name][1])
        report.result(f"{args.fast} below {args.slow}", len(faster) == len(common) == len(slow) == len(fast),
                      f"{len(faster)} of {len(common)} ports, closest {worst} at {fast[worst][1]:.1f} against "
                      f"{slow[worst][1]:.1f}")
    except (OSError, Unreadable) as error:
        print(f"FAIL unreadable input: {error}")
        report.failed += 1
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
