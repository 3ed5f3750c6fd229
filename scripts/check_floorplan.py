#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
from collections import defaultdict


class Unreadable(Exception):
    pass


# SETTINGS

def read_settings(paths):
    """Plain 'set' lines of each file in turn, a later file's over an earlier one's."""
    settings = {}
    for path in paths:
        read_settings_file(path, settings)
    return settings


def read_settings_file(path, settings):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"settings: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split(";#")[0].strip()
        if not text or text.startswith("#"):
            continue
        match = re.fullmatch(r"set\s+(\w+)\s+(.+)", text)
        if not match:
            raise Unreadable(f"settings line {number} is not a plain set: {line}")
        name, value = match.groups()
        for variable in re.findall(r"\$::env\((\w+)\)", value):
            if variable not in os.environ:
                raise Unreadable(f"settings need ${variable}, which is not set")
            value = value.replace(f"$::env({variable})", os.environ[variable])
        if value.startswith("{"):
            if not value.endswith("}"):
                raise Unreadable(f"settings line {number} has an open list: {line}")
            value = value[1:-1].split()
        settings[name] = value


def setting(settings, name, kind=str):
    if name not in settings:
        raise Unreadable(f"settings lack {name}")
    value = settings[name]
    if kind is float:
        return [float(item) for item in value] if isinstance(value, list) else float(value)
    return value


# LEF

def read_lef(path, masters):
    master = None
    pin = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"LEF: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"name": words[1], "pins": {}, "class": ""}
            masters[words[1]] = master
        elif master is None:
            continue
        elif words[0] == "CLASS" and pin is None:
            master["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "SIZE":
            master["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            master["pins"][pin] = "INPUT"
        elif words[0] == "DIRECTION" and pin is not None:
            master["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == master["name"]:
                master = None


# DEF

def def_sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF: {error}")
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "ROWS"):
        if name == "ROWS":
            sections[name] = re.findall(r"^ROW .*;$", text, re.M)
            continue
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise Unreadable(f"{path} has no {name} section")
        body = match.group(1)
        sections[name] = [item.strip() for item in re.split(r";\s*\n", body) if item.strip()]
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    sections["die"] = tuple(int(value) / scale for value in die.groups())
    sections["scale"] = scale
    return sections


ORIENT_SWAPS = {"N": False, "S": False, "FN": False, "FS": False, "E": True, "W": True, "FE": True, "FW": True}


def read_components(sections, masters, placed=True):
    scale = sections["scale"]
    components = {}
    for item in sections["COMPONENTS"]:
        match = re.match(r"- (\S+) (\S+)(.*)", item, re.S)
        if not match:
            raise Unreadable(f"unparsed component: {item[:80]}")
        name, master, rest = match.groups()
        if master not in masters:
            raise Unreadable(f"component {name} has master {master}, which no LEF defines")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        width, height = masters[master]["size"]
        if not place and not placed:
            components[name] = {"master": master, "box": (0.0, 0.0, width, height), "orient": "N"}
            continue
        if not place:
            raise Unreadable(f"component {name} is not placed")
        orient = place.group(4)
        if ORIENT_SWAPS.get(orient) is None:
            raise Unreadable(f"component {name} has orientation {orient}")
        if ORIENT_SWAPS[orient]:
            width, height = height, width
        x = int(place.group(2)) / scale
        y = int(place.group(3)) / scale
        components[name] = {"master": master, "box": (x, y, x + width, y + height), "orient": orient}
    return components


def read_pins(sections):
    scale = sections["scale"]
    pins = {}
    for item in sections["PINS"]:
        name = re.match(r"- (\S+)", item).group(1)
        layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if "+ SPECIAL" in item:
            pins[name] = {"layers": {layer[0] for layer in layers}, "special": True}
            continue
        if not layers or not place:
            raise Unreadable(f"pin {name} has no shape or place")
        pins[name] = {
            "layers": {layer[0] for layer in layers},
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale),
            "special": False,
        }
    return pins


def read_nets(sections):
    nets = {}
    for item in sections["NETS"]:
        match = re.match(r"- (\S+)\s*(.*)", item, re.S)
        if not match:
            raise Unreadable(f"unparsed net: {item[:80]}")
        name, rest = match.groups()
        connections = rest.split(" + ")[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        if "+ ROUTED" in rest:
            nets[name + "/routing"] = re.findall(r"(?:ROUTED|NEW) (M\d+)", rest)
    return nets


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner, tolerance=0.001):
    return (outer[0] <= inner[0] + tolerance and outer[1] <= inner[1] + tolerance
            and outer[2] >= inner[2] - tolerance and outer[3] >= inner[3] - tolerance)


# NETLIST

class Netlist:
    def __init__(self, components, nets, masters):
        self.components = components
        self.masters = masters
        self.pin_net = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, connections in nets.items():
            if net.endswith("/routing"):
                continue
            for inst, pin in connections:
                if inst == "PIN":
                    self.pin_net[("PIN", pin)] = net
                    self.loads[net].append(("PIN", pin))
                    continue
                if inst == "*":
                    continue
                self.pin_net[(inst, pin)] = net
                master = masters[components[inst]["master"]]
                if master["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.components[inst]["master"]

    def is_repeater(self, inst):
        return re.match(r"(BUF|INV|CKINV|HB)", self.master(inst)) is not None

    def output_of(self, inst):
        pins = self.masters[self.master(inst)]["pins"]
        for pin, direction in pins.items():
            if direction == "OUTPUT" and (inst, pin) in self.pin_net:
                return self.pin_net[(inst, pin)]
        return None

    def sinks(self, net, seen=None):
        """Loads of a net, looking through buffers and inverters."""
        seen = seen if seen is not None else set()
        if net is None or net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst != "PIN" and self.is_repeater(inst):
                found += self.sinks(self.output_of(inst), seen)
            else:
                found.append((inst, pin))
        return found

    def source(self, net):
        """Driver of a net, looking back through buffers and inverters."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst = driver[0]
            if not self.is_repeater(inst):
                return inst
            net = self.pin_net.get((inst, "A"))
        return None

    def clocked_by(self, port):
        reached = set()
        nets = [self.pin_net.get(("PIN", port))]
        seen = set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "PIN":
                    continue
                pins = self.masters[self.master(inst)]["pins"]
                if self.is_repeater(inst):
                    nets.append(self.output_of(inst))
                elif "GCLK" in pins and pin == "CLK":
                    nets.append(self.pin_net.get((inst, "GCLK")))
                elif pin == "CLK" and "D" in pins:
                    reached.add(inst)
        return reached


# CHECKS

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults, figure=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {figure}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     and {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"PASS {name}: {figure}")


def core_of(sections, settings):
    margin = setting(settings, "die_margin", float)
    x0, y0, x1, y1 = sections["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def keepout_of(sections, settings):
    width, height = setting(settings, "keepout_size", float)
    scale = sections["scale"]
    found = []
    for item in sections["BLOCKAGES"]:
        if not item.startswith("- PLACEMENT") or "SOFT" in item or "PARTIAL" in item:
            continue
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        if not rect:
            raise Unreadable(f"unparsed blockage: {item}")
        box = tuple(int(value) / scale for value in rect.groups())
        if abs(box[2] - box[0] - width) < 0.01 and abs(box[3] - box[1] - height) < 0.01:
            found.append(box)
    if len(found) != 1:
        raise Unreadable(f"{len(found)} hard placement blockages of {width:g} x {height:g} um, expected one keep-out")
    return found[0]


def is_tap(masters, master):
    return masters[master]["class"] == "CORE WELLTAP"


def is_filler(masters, master):
    return masters[master]["class"] == "CORE SPACER"


def is_macro(masters, master):
    return masters[master]["class"].startswith("BLOCK")


def check_outline(report, sections, components, masters, settings):
    core = core_of(sections, settings)
    width = core[2] - core[0]
    height = core[3] - core[1]
    rows = []
    for row in sections["ROWS"]:
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", row)
        if not match:
            raise Unreadable(f"unparsed row: {row}")
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x, y, x + count * step))
    if not rows:
        raise Unreadable("the floorplan has no rows")
    scale = sections["scale"]
    row_box = (min(r[0] for r in rows) / scale, min(r[1] for r in rows) / scale,
               max(r[2] for r in rows) / scale)
    faults = []
    if abs(row_box[0] - core[0]) > 0.01 or abs(row_box[1] - core[1]) > 0.01 or abs(row_box[2] - core[2]) > 0.06:
        faults.append(f"rows start at ({row_box[0]:.3f}, {row_box[1]:.3f}), the core at ({core[0]:.3f}, {core[1]:.3f})")

    target = setting(settings, "aspect_ratio", float)
    aspect = width / height
    aspect_faults = faults + ([f"aspect {aspect:.3f} against {target}"] if abs(aspect - target) > 0.01 else [])
    report.check("aspect", aspect_faults, f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (target {target})")

    area = 0.0
    for component in components.values():
        if not is_tap(masters, component["master"]):
            box = component["box"]
            area += (box[2] - box[0]) * (box[3] - box[1])
    utilization = 100.0 * area / (width * height)
    target = 100.0 * setting(settings, "utilization", float)
    faults = [f"{utilization:.2f}% against {target:.0f}% +/- 1"] if abs(utilization - target) > 1.0 else []
    report.check("utilization", faults, f"{utilization:.2f}% of the core at the floorplan (target {target:.0f}% +/- 1)")


def check_placed_utilization(report, sections, components, masters, settings, stage):
    """Standard cells with taps and spares, and macros, over the core, after legalization or routing; fill is left
    out."""
    core = core_of(sections, settings)
    area = 0.0
    for component in components.values():
        if not is_filler(masters, component["master"]):
            box = component["box"]
            area += (box[2] - box[0]) * (box[3] - box[1])
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    bound = 100.0 * setting(settings, f"{stage}_utilization_max", float)
    faults = [f"{utilization:.2f}% over the bound of {bound:.0f}%"] if utilization > bound else []
    report.check(f"{stage} utilization", faults, f"{utilization:.2f}% of the core with taps, spares and macros, "
                 f"fill left out (at most {bound:.0f}%)")


def check_keepout(report, sections, components, settings):
    keepout = keepout_of(sections, settings)
    core = core_of(sections, settings)
    scale = sections["scale"]
    faults = [f"{name} ({component['master']}) lies in it" for name, component in components.items()
              if overlaps(component["box"], keepout)]
    centre = ((core[0] + core[2]) / 2.0, (core[1] + core[3]) / 2.0)
    if keepout[1] < centre[1]:
        faults.append(f"it reaches south of the core's middle at y {centre[1]:.2f} um")
    if keepout[0] <= centre[0] <= keepout[2] and keepout[1] <= centre[1] <= keepout[3]:
        faults.append(f"it covers the core's centre ({centre[0]:.2f}, {centre[1]:.2f}) um")
    if not covers(core, keepout):
        faults.append("it is not inside the core")
    # The corridor from the keep-out to the die's north edge, for the monitor's wires, is held the same way.
    corridor = (keepout[0], keepout[3], keepout[2], sections["die"][3])
    faults += [f"{name} ({component['master']}) lies in its corridor" for name, component in components.items()
               if overlaps(component["box"], corridor)]
    for area, label in ((keepout, "it"), (corridor, "its corridor to the north edge")):
        placement = False
        layers = set()
        for item in sections["BLOCKAGES"]:
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            if not rect:
                raise Unreadable(f"unparsed blockage: {item}")
            box = tuple(int(value) / scale for value in rect.groups())
            if not covers(box, area):
                continue
            layer = re.match(r"- LAYER (\w+)", item)
            if layer:
                layers.add(layer.group(1))
            elif item.startswith("- PLACEMENT") and "SOFT" not in item and "PARTIAL" not in item:
                placement = True
        if not placement:
            faults.append(f"no hard placement blockage covers {label}")
        for layer in setting(settings, "keepout_layers"):
            if layer not in layers:
                faults.append(f"no routing blockage on {layer} covers {label}")
    figure = "({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um, corridor to y {:.2f} um".format(*keepout, corridor[3])
    report.check("keep-out", faults, figure)


def check_pins(report, sections, pins, settings):
    x0, y0, x1, y1 = sections["die"]
    middle = (y0 + y1) / 2.0
    span = setting(settings, "token_pin_span", float)
    sides = [("west", ["tok_*", "clk_core"]), ("east", ["out_*", "clk_fabric"]),
             ("south", ["rst_*", "scan_en", "test_mode", "scan_in*", "scan_out*"])]
    top_layer = int(setting(settings, "signal_layers").split("-")[1][1:])
    faults = []
    counted = 0
    places = defaultdict(list)
    for name, pin in pins.items():
        if pin["special"]:
            if pin["layers"] != {"M9"}:
                faults.append(f"supply pin {name} on {sorted(pin['layers'])}, not M9")
            continue
        base = name.split("[")[0]
        side = next((side for side, patterns in sides if any(fnmatch.fnmatch(base, p) for p in patterns)), None)
        x, y = pin["at"]
        edge = {"west": abs(x - x0) < 0.5, "east": abs(x - x1) < 0.5, "south": abs(y - y0) < 0.5}
        if side is None:
            faults.append(f"{name} belongs to no side")
        elif not edge[side]:
            faults.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the {side} edge")
        elif base.startswith("tok_") or base == "clk_core":
            if abs(y - middle) > span / 2.0 + 0.05:
                faults.append(f"{name} at y {y:.2f} is outside the middle {span} um of the west edge")
        for layer in pin["layers"]:
            if int(layer[1:]) > top_layer:
                faults.append(f"{name} is on {layer}")
            places[layer].append((x, y, name))
        counted += 1
    for layer, spots in places.items():
        spots.sort()
        for (xa, ya, first), (xb, yb, second) in zip(spots, spots[1:]):
            if abs(xa - xb) < 0.05 and abs(ya - yb) < 0.05:
                faults.append(f"{first} and {second} share ({xa:.3f}, {ya:.3f}) on {layer}")
    report.check("pin sides", faults, f"{counted} signal pins")


def check_macros(report, components, masters, settings):
    columns = setting(settings, "hist_columns")
    orient_names = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    column_orient = [orient_names[columns[index + 1]] for index in range(0, len(columns), 2)]
    expected = {"fakeram7_256x32": "N", "fakeregfile_32x46": "N"}
    tables = {"u_seq.u_partner_ram": "FN", "u_seq.u_cost_ram": "N"}
    faults = []
    banks = {}
    count = 0
    for name, component in components.items():
        master = component["master"]
        if not is_macro(masters, master):
            continue
        count += 1
        bank = re.search(r"g_bank\\?\[(\d+)", name)
        code = re.search(r"u_code\.u_bank(\d)", name)
        if master == "fakeram_256x64" and bank:
            index = int(bank.group(1))
            banks[index] = component["box"]
            want = column_orient[index // 4]
        elif master == "fakeram7_2048x39" and code:
            want = "FN" if code.group(1) == "0" else "N"
        elif master == "fakeram7_64x28" and any(name.startswith(table) for table in tables):
            want = next(want for table, want in tables.items() if name.startswith(table))
        elif master in expected:
            want = expected[master]
        else:
            faults.append(f"{name} ({master}) has no designed place")
            continue
        if component["orient"] != want:
            faults.append(f"{name} is {component['orient']}, designed {want}")
    if sorted(banks) != list(range(16)):
        faults.append(f"histogram banks found: {sorted(banks)}")
    else:
        for index in range(16):
            column, row = divmod(index, 4)
            if column and banks[index][0] <= banks[index - 4][0]:
                faults.append(f"bank {index} is not east of bank {index - 4}")
            if row and banks[index][1] <= banks[index - 1][1]:
                faults.append(f"bank {index} is not north of bank {index - 1}")
    report.check("macro orientation", faults, f"{count} macros")


def check_scan(report, netlist, components, masters, settings):
    chains = int(setting(settings, "scan_chains"))
    fabric_chain = int(setting(settings, "fabric_chain"))
    fabric = netlist.clocked_by(setting(settings, "fabric_clock"))
    core = netlist.clocked_by(setting(settings, "core_clock"))
    scan_flops = {name for name, component in components.items() if re.match(r"SDF[HL]x", component["master"])}
    faults = []

    for name, component in components.items():
        master = masters[component["master"]]
        if "D" in master["pins"] and "CLK" in master["pins"] and name not in scan_flops:
            if "SETN" not in master["pins"] and "RESETN" not in master["pins"]:
                faults.append(f"{name} ({component['master']}) is not a scan flop")

    enable_sinks = set(netlist.sinks(netlist.pin_net.get(("PIN", setting(settings, "scan_enable_port")))))
    for flop in sorted(scan_flops):
        if (flop, "SE") not in enable_sinks:
            faults.append(f"{flop}/SE is not driven from the scan enable port")

    first_stages = set()
    for flop in scan_flops:
        source = netlist.source(netlist.pin_net.get((flop, "D")))
        if source in fabric and flop in core or source in core and flop in fabric:
            first_stages.add(flop)

    lengths = []
    chained = set()
    for chain in range(chains):
        flops = []
        net = netlist.pin_net.get(("PIN", f"scan_in[{chain}]"))
        end = None
        while net is not None and end is None:
            sinks = netlist.sinks(net)
            step = [inst for inst, pin in sinks if pin == "SI" and inst in scan_flops]
            ports = [pin for inst, pin in sinks if inst == "PIN" and pin.startswith("scan_out")]
            if ports:
                end = ports[0]
            elif len(step) != 1 or step[0] in chained:
                faults.append(f"chain {chain} breaks after {len(flops)} flops")
                break
            else:
                flops.append(step[0])
                chained.add(step[0])
                net = netlist.pin_net.get((step[0], "QN"))
        if end is None:
            lengths.append(len(flops))
            continue
        if end != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends on {end}")
        if flops and flops[-1] in first_stages:
            faults.append(f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        wrong = [flop for flop in flops if (flop in fabric) != (chain == fabric_chain)]
        if wrong:
            faults.append(f"chain {chain} holds {len(wrong)} flops of the other clock, such as {wrong[0]}")
        lengths.append(len(flops))
    missing = scan_flops - chained
    if missing:
        faults.append(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    core_lengths = [length for index, length in enumerate(lengths) if index != fabric_chain]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        faults.append(f"core chains hold {min(core_lengths)} to {max(core_lengths)} flops")
    figure = f"{len(lengths)} chains, core {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops, " \
             f"fabric {lengths[fabric_chain] if len(lengths) > fabric_chain else 0}"
    report.check("scan chains", faults, figure)


def check_layers(report, nets, settings):
    faults = []
    for name in ("signal_layers", "clock_layers"):
        bottom, top = setting(settings, name).split("-")
        if int(top[1:]) > 7:
            faults.append(f"{name} reach {top}")
    for name, layers in nets.items():
        if name.endswith("/routing"):
            high = [layer for layer in layers if int(layer[1:]) > 7]
            if high:
                faults.append(f"{name[:-8]} is routed on {high[0]}")
    report.check("routing layers", faults, f"signals {setting(settings, 'signal_layers')}, "
                 f"clocks {setting(settings, 'clock_layers')}")


def check_spares(report, sections, components, masters, settings):
    share = setting(settings, "spare_share", float)
    reach = setting(settings, "spare_reach", float)
    spares = []
    logic = 0
    cells = []
    for name, component in components.items():
        if is_tap(masters, component["master"]) or is_filler(masters, component["master"]):
            continue
        logic += 1
        box = component["box"]
        centre = ((box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0)
        if name.startswith("spare_"):
            spares.append(centre)
        elif not is_macro(masters, component["master"]):
            cells.append((name, centre))
    faults = []
    if logic == 0 or len(spares) < share * logic:
        faults.append(f"{len(spares)} spare cells in {logic} instances")
    buckets = defaultdict(list)
    for x, y in spares:
        buckets[(int(x // reach), int(y // reach))].append((x, y))
    far = []
    for name, (x, y) in cells:
        column, row = int(x // reach), int(y // reach)
        nearest = min((math.hypot(x - sx, y - sy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for sx, sy in buckets.get((column + dx, row + dy), [])), default=math.inf)
        if nearest > reach:
            far.append(f"{name} at ({x:.1f}, {y:.1f}) is {nearest:.1f} um from a spare")
    faults += far
    figure = f"{len(spares)} spares, {100.0 * len(spares) / max(logic, 1):.2f}% of {logic} instances, " \
             f"{len(far)} cells beyond {reach:.0f} um"
    report.check("spares", faults, figure)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed layout.")
    parser.add_argument("--settings", required=True, action="append",
                        help="layout settings; a later file's settings go over an earlier one's")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed, stitched design")
    parser.add_argument("--routed", action="store_true",
                        help="the DEF given as --placed is the routed one: bound its utilization as routed")
    arguments = parser.parse_args()
    report = Report()
    try:
        settings = read_settings(arguments.settings)
        platform = setting(settings, "platform_dir")
        masters = {}
        read_lef(os.path.join(platform, "lef", setting(settings, "tech_lef")), masters)
        for vt in setting(settings, "vt_flavors"):
            read_lef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef"), masters)
        for cell in setting(settings, "macro_cells"):
            read_lef(os.path.join(platform, "lef", f"{cell}.lef"), masters)

        floorplan = def_sections(arguments.floorplan)
        check_outline(report, floorplan, read_components(floorplan, masters, placed=False), masters, settings)

        placed = def_sections(arguments.placed)
        components = read_components(placed, masters)
        nets = read_nets(placed)
        check_placed_utilization(report, placed, components, masters, settings,
                                 "routed" if arguments.routed else "placed")
        check_keepout(report, placed, components, settings)
        check_pins(report, placed, read_pins(placed), settings)
        check_macros(report, components, masters, settings)
        check_scan(report, Netlist(components, nets, masters), components, masters, settings)
        check_layers(report, nets, settings)
        check_spares(report, placed, components, masters, settings)
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        report.failed += 1
        print(f"FAIL unreadable input: {error}")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
