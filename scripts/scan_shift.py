#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 16
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_\w+$")
CLOCK_PORTS = ("clk_core", "clk_fabric")
MIN_OVERLAP = 64  # compared bits below which a lag is not taken as measured

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


# NETLIST

class Netlist:
    def __init__(self):
        self.cells = {}                  # instance to master
        self.pins = {}                   # instance to {pin: net}
        self.loads = defaultdict(list)   # net to [(instance, pin)]
        self.drivers = {}                # net to (instance, pin), buffers, inverters and clock gates only
        self.alias = {}

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[second] = first


def plain(name):
    """An instance or net name with Verilog and Tcl escapes removed."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_statements(path):
    tokens = [t for t in TOKEN.findall(Path(path).read_text()) if not t.startswith(("//", "/*"))]
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield [token]
            statement = []
        else:
            statement.append(token)


def net_expression(words):
    """Net names of a connection: one bit, a constant, or a concatenation of them."""
    names = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in "{},":
            position += 1
            continue
        if words[position + 1:position + 2] == ["["]:
            close = words.index("]", position)
            index = "".join(words[position + 2:close])
            if ":" in index:
                raise ValueError(f"bus slice {word}[{index}] in a connection")
            names.append(f"{plain(word)}[{index}]")
            position = close + 1
            continue
        names.append(plain(word) if not word[0].isdigit() else "const:" + word)
        position += 1
    return names


def read_netlist(path, top):
    netlist = Netlist()
    modules = []
    inside = False
    for words in read_statements(path):
        if not words:
            continue
        if words[0] == "module":
            modules.append(plain(words[1]))
            inside = plain(words[1]) == top
            continue
        if not inside or words[0] in ("endmodule", "input", "output", "inout", "wire", "reg", "supply0",
                                      "supply1", "tri"):
            continue
        if words[0] == "assign":
            equal = words.index("=")
            left = net_expression(words[1:equal])
            right = net_expression(words[equal + 1:])
            if len(left) != len(right):
                raise ValueError(f"assign of unequal widths: {' '.join(words)}")
            for target, source in zip(left, right):
                netlist.join(source, target)
            continue

        master = words[0]
        name = plain(words[1])
        if words[1] == "#":
            raise ValueError(f"parameterized instance of {master} is not expected in a flat netlist")
        netlist.cells[name] = master
        connections = {}
        position = words.index("(", 2) + 1
        while position < len(words):
            if words[position] == ".":
                pin = words[position + 1]
                depth = 0
                start = position + 3
                end = start
                while end < len(words):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                connections[pin] = net_expression(words[start:end])
                position = end + 1
            else:
                position += 1
        netlist.pins[name] = {pin: nets[0] for pin, nets in connections.items() if len(nets) == 1}

    if top not in modules:
        raise ValueError(f"no module {top} in {path}")
    inner = set(modules) & set(netlist.cells.values())
    if inner:
        raise ValueError(f"netlist is hierarchical ({', '.join(sorted(inner))}), a flat one is needed")

    for name, pins in netlist.pins.items():
        master = netlist.cells[name]
        for pin, net in pins.items():
            net = netlist.find(net)
            pins[pin] = net
            netlist.loads[net].append((name, pin))
        if BUFFER.match(master) or INVERTER.match(master):
            if "Y" in pins:
                netlist.drivers[pins["Y"]] = (name, "Y")
        elif CLOCK_GATE.match(master) and "GCLK" in pins:
            netlist.drivers[pins["GCLK"]] = (name, "GCLK")
    return netlist


# CHAIN TRACE

def successors(netlist, net, out_port):
    """Scan inputs and the scan output reached from a net through buffers and inverters."""
    found = []
    pending = [(netlist.find(net), 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == netlist.find(out_port):
            found.append(("port", out_port, inversions))
        for instance, pin in netlist.loads.get(net, []):
            master = netlist.cells[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.pins[instance].get("Y")
                if output is not None:
                    pending.append((output, inversions + (1 if INVERTER.match(master) else 0)))
    return found


def clock_port(netlist, instance):
    ports = {netlist.find(port): port for port in CLOCK_PORTS}
    net = netlist.pins[instance].get("CLK")
    for _ in range(1000):
        if net is None:
            return "none"
        if net in ports:
            return ports[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            return "other"
        cell, pin = driver
        net = netlist.pins[cell].get("CLK" if pin == "GCLK" else "A")
    return "loop"


def trace_chain(netlist, chain):
    """Flops from scan_in[chain] to scan_out[chain], the inverter cells between them and any fault."""
    out_port = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    visited = set()
    net = f"scan_in[{chain}]"
    while True:
        found = successors(netlist, net, out_port)
        if not found:
            where = f"after {flops[-1]}" if flops else f"at scan_in[{chain}]"
            return flops, inverters, f"chain stops {where} without reaching {out_port}"
        if len(found) > 1:
            names = ", ".join(name for _, name, _ in found[:3])
            return flops, inverters, f"chain forks after {flops[-1] if flops else 'scan_in'} into {names}"
        kind, name, inversions = found[0]
        inverters += inversions
        if kind == "port":
            return flops, inverters, None
        if name in visited:
            return flops, inverters, f"chain loops back to {name}"
        if SCAN_FLOP.match(netlist.cells[name]).group(1) == "L":
            return flops, inverters, f"{name} is a negative-edge scan flop, which this bench does not shift"
        visited.add(name)
        flops.append(name)
        net = netlist.pins[name].get("QN")
        if net is None:
            return flops, inverters, f"{name} has no QN connection"


def macro_clock_pins(netlist):
    """Every macro pin whose net is driven from a clock port, with the clock gate nearest to it."""
    ports = {netlist.find(port): port for port in CLOCK_PORTS}
    found = []
    for instance in sorted(netlist.cells):
        if KIT_CELL.match(netlist.cells[instance]):
            continue
        for pin, net in sorted(netlist.pins[instance].items()):
            gate = None
            clock = None
            for _ in range(1000):
                if net in ports:
                    clock = ports[net]
                    break
                driver = netlist.drivers.get(net)
                if driver is None:
                    break
                cell, out = driver
                if out == "GCLK" and gate is None:
                    gate = cell
                net = netlist.pins[cell].get("CLK" if out == "GCLK" else "A")
            if clock is None:
                continue
            found.append({"macro": instance, "master": netlist.cells[instance], "pin": pin, "clock": clock,
                          "gate": gate, "gate_master": netlist.cells[gate] if gate else None,
                          "enable": netlist.pins[gate].get("ENA") if gate else None,
                          "test_enable": netlist.pins[gate].get("SE") if gate else None})
    return found


def escaped(name):
    """A name as a Verilog identifier, escaped where it holds more than word characters."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def write_gate_probe(path, pins):
    """The bench's probe: each gate's enable held low, each macro clock pin sampled in both clock phases."""
    lines = [
        "// Written by scripts/scan_shift.py prepare for one netlist; do not edit.",
        "// Holds every macro clock gate's enable (ENA) low and samples every macro clock pin a quarter",
        "// period after each clock edge: high after the rising edge and low after the falling edge is a",
        "// cycle in which the pin toggled with its clock.",
        "module scan_gate_probe;",
        f"  localparam int PINS = {max(1, len(pins))};",
        "  localparam real QUARTER = 2.5;   // a quarter of the bench's 10 ns shift period",
        "  localparam int SETTLE = 8;   // edges before the count starts, while the gates' latches leave X",
        "  wire [PINS-1:0] pin;",
        "  int good [PINS];",
        "  int cycles = 0;",
        "  logic [PINS-1:0] high;",
    ]
    if not pins:
        lines.append("  assign pin = '0;")
    for index, entry in enumerate(pins):
        lines.append(f"  assign pin[{index}] = scan_shift_tb.dut.{escaped(entry['macro'])}.{entry['pin']};")
    lines.append("  initial begin")
    for entry in pins:
        if entry["gate"]:
            lines.append(f"    force scan_shift_tb.dut.{escaped(entry['gate'])}.ENA = 1'b0;")
    lines += [
        "    for (int i = 0; i < PINS; i++) good[i] = 0;",
        "    repeat (SETTLE) @(posedge scan_shift_tb.clk);",
        "    forever begin",
        "      @(posedge scan_shift_tb.clk);",
        "      #(QUARTER);",
        "      high = pin;",
        "      @(negedge scan_shift_tb.clk);",
        "      #(QUARTER);",
        "      for (int i = 0; i < PINS; i++)",
        "        if (high[i] === 1'b1 && pin[i] === 1'b0) good[i]++;",
        "      cycles++;",
        "    end",
        "  end",
        "",
        "  // One line a pin: index, cycles in which it toggled with its clock, cycles counted.",
        "  task automatic report(string file);",
        "    int fd;",
        "    fd = $fopen(file, \"w\");",
        "    if (fd == 0) begin",
        "      $error(\"cannot write %s\", file);",
        "      return;",
        "    end",
        f"    for (int i = 0; i < {len(pins)}; i++)",
        "      $fdisplay(fd, \"%0d %0d %0d\", i, good[i], cycles);",
        "    $fclose(fd);",
        "  endtask",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def read_chain_report(path):
    chains = defaultdict(list)
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split(None, 1)
            if len(words) != 2 or not words[0].isdigit():
                raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
            chains[int(words[0])].append(plain(words[1].strip()))
    return chains


# PATTERNS

def make_patterns(lengths, seed):
    """Per chain a 0011 run as long as the longest chain, then random bits, for three such lengths."""
    longest = max(lengths)
    cycles = 3 * longest
    generator = random.Random(seed)
    patterns = []
    for chain in range(CHAINS):
        bits = ["0011"[(edge + chain) % 4] for edge in range(longest)]
        bits += [str(generator.getrandbits(1)) for _ in range(cycles - longest)]
        patterns.append("".join(bits))
    return patterns


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    netlist = read_netlist(arguments.netlist, arguments.top)
    report = read_chain_report(arguments.chains)

    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        flops, inverters, fault = trace_chain(netlist, chain)
        on_chain.update(flops)
        listed = report.get(chain, [])
        faults = [fault] if fault else []
        if flops != listed:
            same = min(len(flops), len(listed))
            differ = next((i for i, (a, b) in enumerate(zip(flops, listed)) if a != b), same)
            faults.append(f"netlist order differs from the chain report at position {differ} "
                          f"({len(flops)} traced, {len(listed)} listed)")
        clocks = sorted({clock_port(netlist, flop) for flop in flops})
        chains.append({
            "chain": chain,
            "listed": len(listed),
            "traced": len(flops),
            "inversions": len(flops) + inverters,
            "clocks": clocks,
            "faults": faults,
        })

    extra = sorted(set(report) - set(range(CHAINS)))
    scan_flops = [name for name, master in netlist.cells.items() if SCAN_FLOP.match(master)]
    loose = sorted(name for name in scan_flops if name not in on_chain)
    patterns = make_patterns([max(1, c["listed"]) for c in chains], arguments.seed)
    setup = {
        "netlist": str(arguments.netlist),
        "chain_report": str(arguments.chains),
        "cycles": len(patterns[0]),
        "scan_flops": len(scan_flops),
        "loose_flops": loose[:20],
        "loose_count": len(loose),
        "extra_chains": extra,
        "chains": chains,
    }
    setup["macro_pins"] = macro_clock_pins(netlist)
    write_gate_probe(out / "scan_gate_probe.sv", setup["macro_pins"])
    (out / "chains.json").write_text(json.dumps(setup, indent=1) + "\n")

    # One line a shift edge, scan_in[15] first.
    with open(out / "patterns.txt", "w") as lines:
        for edge in range(setup["cycles"]):
            lines.write("".join(patterns[chain][edge] for chain in reversed(range(CHAINS))) + "\n")
    (out / "patterns.json").write_text(json.dumps(patterns) + "\n")
    (out / "cycles.txt").write_text(f"{setup['cycles']}\n")
    gated = sum(1 for entry in setup["macro_pins"] if entry["gate"])
    print(f"SCAN prepared {setup['cycles']} shift edges for {len(chains)} chains of {arguments.netlist}, "
          f"{len(setup['macro_pins'])} macro clock pins ({gated} gated)")
    return 0


# CHECK

def read_observed(path, cycles):
    """Scan outputs after each shift edge, indexed from edge 1, one string a chain."""
    rows = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 2 or not words[0].isdigit() or len(words[1]) != CHAINS:
                raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
            rows[int(words[0])] = words[1].lower()
    missing = [edge for edge in range(1, cycles + 1) if edge not in rows]
    if missing:
        raise ValueError(f"{path}: no sample after edge {missing[0]} ({len(missing)} missing)")
    return ["".join(rows[edge][CHAINS - 1 - chain] for edge in range(1, cycles + 1)) for chain in range(CHAINS)]


def inverted(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(observed, pattern):
    """Every (length, inverted) under which the output repeats the input to the last edge."""
    cycles = len(pattern)
    found = []
    for lag in range(1, cycles - MIN_OVERLAP + 2):
        seen = observed[lag - 1:]
        sent = pattern[:cycles - lag + 1]
        if seen == sent:
            found.append((lag, 0))
        elif seen == inverted(sent):
            found.append((lag, 1))
    return found


def first_difference(observed, pattern, length, parity):
    sent = pattern if not parity else inverted(pattern)
    for edge in range(length, len(pattern) + 1):
        if observed[edge - 1] != sent[edge - length]:
            return edge, sent[edge - length], observed[edge - 1]
    return None


def check(arguments):
    out = Path(arguments.out)
    setup = json.loads((out / "chains.json").read_text())
    patterns = json.loads((out / "patterns.json").read_text())
    observed = read_observed(arguments.observed, setup["cycles"])

    failures = []
    rows = []
    for chain in setup["chains"]:
        number = chain["chain"]
        length = chain["listed"]
        parity = chain["inversions"] % 2
        for fault in chain["faults"]:
            failures.append(f"FAIL structure chain {number}: {fault}")

        matches = measure(observed[number], patterns[number])
        shifted = ", ".join(str(lag) for lag, _ in matches) or "none"
        if length == 0:
            failures.append(f"FAIL shift chain {number}: the chain report lists no flop")
        elif not matches:
            difference = first_difference(observed[number], patterns[number], length, parity)
            edge, expected, got = difference
            failures.append(f"FAIL shift chain {number}: no length repeats the input, and at length {length} "
                            f"edge {edge} gave {got} for {expected}")
        elif len(matches) > 1:
            failures.append(f"FAIL shift chain {number}: output matches lengths {shifted}")
        elif matches[0][0] != length:
            failures.append(f"FAIL shift chain {number}: shifts through {matches[0][0]} flops, "
                            f"the chain report lists {length}")
        elif matches[0][1] != parity:
            failures.append(f"FAIL shift chain {number}: output is {'inverted' if matches[0][1] else 'true'} "
                            f"against {chain['inversions']} inversions in the netlist")
        ok = not chain["faults"] and len(matches) == 1 and matches[0] == (length, parity)
        compared = setup["cycles"] - matches[0][0] + 1 if len(matches) == 1 else 0
        rows.append((number, "/".join(chain["clocks"]) or "-", length, chain["traced"], shifted,
                     chain["inversions"], compared, "pass" if ok else "FAIL"))

    pin_rows, pin_failures = check_gates(setup, Path(arguments.pins) if arguments.pins else out / "pins.txt")
    failures += pin_failures

    if setup["loose_count"]:
        failures.append(f"FAIL structure: {setup['loose_count']} scan flops on no chain, such as "
                        f"{', '.join(setup['loose_flops'][:3])}")
    if setup["extra_chains"]:
        failures.append(f"FAIL structure: the chain report names chains {setup['extra_chains']}")

    print(f"SCAN netlist {setup['netlist']}, chain report {setup['chain_report']}, "
          f"{setup['cycles']} shift edges")
    print(f"{'chain':>5}  {'clock':<10}  {'report':>6}  {'netlist':>7}  {'shift':>6}  {'inversions':>10}  "
          f"{'bits':>5}  result")
    for number, clock, listed, traced, shifted, inversions, compared, verdict in rows:
        print(f"{number:>5}  {clock:<10}  {listed:>6}  {traced:>7}  {shifted:>6}  {inversions:>10}  "
              f"{compared:>5}  {verdict}")
    print(f"{'macro clock pin':<44}  {'clock':<10}  {'gate':<44}  {'toggled':>7}  {'cycles':>6}  result")
    for name, clock, gate, good, cycles, verdict in pin_rows:
        print(f"{name:<44}  {clock:<10}  {gate:<44}  {good:>7}  {cycles:>6}  {verdict}")
    for line in failures:
        print(line)
    flops = sum(c["listed"] for c in setup["chains"])
    if failures:
        print(f"SCAN SHIFT FAIL {len(failures)} faults")
        return 1
    gated = sum(1 for entry in setup["macro_pins"] if entry["gate"])
    print(f"SCAN SHIFT PASS {len(rows)} chains, {flops} flops of {setup['scan_flops']} scan flops; "
          f"{len(pin_rows)} macro clock pins ({gated} gated) toggled with scan_en high and every gate's enable low")
    return 0


def check_gates(setup, path):
    """Each macro clock pin must toggle with its clock in every counted cycle, with scan_en high and the
    gates' enables held low, so that a gate whose test enable does not open it fails by name."""
    pins = setup.get("macro_pins")
    if pins is None:
        return [], ["FAIL gate: the preparation listed no macro clock pins (chains.json without macro_pins)"]
    failures = []
    if not any(entry["gate"] for entry in pins):
        failures.append("FAIL gate: no macro clock pin is driven through a clock gate in the netlist")
    counts = {}
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if len(words) != 3 or not all(word.isdigit() for word in words):
                    raise ValueError(f"{path}:{number}: unreadable line: {line.rstrip()}")
                counts[int(words[0])] = (int(words[1]), int(words[2]))
    except OSError as error:
        return [], failures + [f"FAIL gate: no pin samples from the simulation ({error})"]
    rows = []
    for index, entry in enumerate(pins):
        name = f"{entry['macro']}/{entry['pin']}"
        gate = entry["gate"] or "(not gated)"
        if index not in counts:
            failures.append(f"FAIL gate {name}: no sample line for the pin")
            rows.append((name, entry["clock"], gate, 0, 0, "FAIL"))
            continue
        good, cycles = counts[index]
        ok = cycles >= MIN_OVERLAP and good == cycles
        if not ok:
            failures.append(f"FAIL gate {name} (gate {gate}): toggled with its clock in {good} of {cycles} "
                            f"shift cycles with scan_en high and the gate's enable low")
        rows.append((name, entry["clock"], gate, good, cycles, "pass" if ok else "FAIL"))
    extra = sorted(set(counts) - set(range(len(pins))))
    if extra:
        failures.append(f"FAIL gate: sample lines for pins {extra} that the preparation did not list")
    return rows, failures


# BAD NETLISTS

def mutate(arguments):
    """A copy of the netlist with one scan input tied low, two scan inputs exchanged, or the test enable of
    the clock gate in front of one macro clock pin tied low."""
    text = Path(arguments.netlist).read_text()
    if arguments.kind == "gate":
        return mutate_gate(arguments, text)
    if not arguments.chains:
        raise ValueError(f"--kind {arguments.kind} needs --chains")
    report = read_chain_report(arguments.chains)
    chain = report[arguments.chain]
    first = chain[len(chain) // 4]
    second = chain[3 * len(chain) // 4]

    def scan_input(name):
        escaped = re.escape("\\" + name) + r"\s" if re.search(r"[^\w$]", name) else re.escape(name) + r"\s"
        start = re.search(r"\s" + escaped + r"\s*\(", text)
        if not start:
            raise ValueError(f"no instance {name} in {arguments.netlist}")
        pin = re.compile(r"\.SI\(\s*([^()]*?)\s*\)").search(text, start.end())
        return pin

    if arguments.kind == "break":
        pin = scan_input(first)
        text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]
        print(f"SCAN bad netlist: scan input of {first} (chain {arguments.chain}) tied low")
    else:
        one, two = sorted((scan_input(first), scan_input(second)), key=lambda pin: pin.start())
        net_one, net_two = one.group(1), two.group(1)
        text = text[:one.start(1)] + net_two + text[one.end(1):two.start(1)] + net_one + text[two.end(1):]
        print(f"SCAN bad netlist: scan inputs of {first} and {second} (chain {arguments.chain}) exchanged")
    Path(arguments.out).write_text(text)
    return 0


def mutate_gate(arguments, text):
    pins = [entry for entry in macro_clock_pins(read_netlist(arguments.netlist, arguments.top)) if entry["gate"]]
    if not pins:
        raise ValueError(f"no gated macro clock pin in {arguments.netlist}")
    chosen = pins[0]
    if arguments.pin:
        chosen = next((entry for entry in pins if f"{entry['macro']}/{entry['pin']}" == arguments.pin), None)
        if chosen is None:
            raise ValueError(f"no gated macro clock pin {arguments.pin} in {arguments.netlist}")
    gate = chosen["gate"]
    escaped_name = re.escape("\\" + gate) if re.search(r"[^\w$]", gate) else re.escape(gate)
    start = re.search(r"\s" + escaped_name + r"\s*\(", text)
    if not start:
        raise ValueError(f"no instance {gate} in {arguments.netlist}")
    end = text.index(";", start.end())
    pin = re.compile(r"\.SE\(\s*([^()]*?)\s*\)").search(text, start.end(), end)
    if not pin:
        raise ValueError(f"gate {gate} has no SE connection in {arguments.netlist}")
    text = text[:pin.start(1)] + "1'b0" + text[pin.end(1):]
    Path(arguments.out).write_text(text)
    name = f"{chosen['macro']}/{chosen['pin']}"
    Path(arguments.out).with_suffix(".pin").write_text(name + "\n")
    print(f"SCAN bad netlist: test enable (SE) of gate {gate}, in front of {name}, tied low")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a stitched netlist, shifted in simulation.")
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="trace the chains and write the shift patterns")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True, help="chain report, one 'chain flop' line a flop")
    setup.add_argument("--top", default="henc")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--out", required=True)

    result = commands.add_parser("check", help="compare the shifted outputs with the inputs")
    result.add_argument("--out", required=True)
    result.add_argument("--observed", required=True)
    result.add_argument("--pins", help="macro clock pin samples (default OUT/pins.txt)")

    bad = commands.add_parser("mutate", help="write a netlist with a broken or swapped chain link, or a gate "
                              "whose test enable is tied low")
    bad.add_argument("--netlist", required=True)
    bad.add_argument("--chains", help="chain report, for the kinds break and swap")
    bad.add_argument("--kind", choices=("break", "swap", "gate"), required=True)
    bad.add_argument("--pin", help="for the kind gate: MACRO/PIN whose gate is broken (default the first)")
    bad.add_argument("--top", default="henc")
    bad.add_argument("--chain", type=int, default=3)
    bad.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        return {"prepare": prepare, "check": check, "mutate": mutate}[arguments.command](arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"SCAN SHIFT FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
