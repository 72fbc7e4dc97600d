#!/usr/bin/env python3
"""Changed registers and their fan-in cones, from the patched RTL's synthesized netlist and the start's routed one.

Both netlists are simulated on the same random vectors, given to every register output, input port and
macro output by name, with scan_en and scan_mode low. A register is new; replaced, when its kind, its
clock port or the values on its asynchronous set and reset pins differ between the two; or changed,
when its next state (D behind its clock gate's enable) differs. The cone of a register is the logic
behind its D pin, and behind its set and reset pins where it is replaced, in the new netlist, cut at
registers, ports and macro pins, and at every net whose values equal those of a net of the routed
netlist, which the ECO then reads instead.
"""

import argparse
import gzip
import hashlib
import os
import random
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PATH = re.compile(r"^(BUF|HB|INV|CKINV)")
VECTORS = 3 * 4096
MASK = (1 << VECTORS) - 1
LOW_PORTS = ("scan_en", "scan_mode")
REGISTER_PINS = ("CLK", "D", "QN", "Q", "SI", "SE")
SIBLINGS = 8


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_liberty_functions(paths):
    """Output pin functions of combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    functions[(cell, pin)] = expression
    return functions


COMPILED = {}


def compiled(expression):
    if expression not in COMPILED:
        COMPILED[expression] = compile(expression, expression, "eval")
    return COMPILED[expression]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def base(name):
    """A register's name without the suffix that synthesis appends to it."""
    return name.split("$", 1)[0]


def kind(master):
    """A register's cell without size and threshold; the scan swap's SDFH stands for DFFHQN."""
    family = re.sub(r"x\d.*$", "", master)
    return "DFFHQN" if family == "SDFH" else family


def pattern(key):
    """Random values of one source: a third of the vectors at each of 1/2, 1/8 and 7/8 ones."""
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    third = VECTORS // 3
    half = generator.getrandbits(third)
    sparse = generator.getrandbits(third) & generator.getrandbits(third) & generator.getrandbits(third)
    dense = generator.getrandbits(third) | generator.getrandbits(third) | generator.getrandbits(third)
    return half | (sparse << third) | (dense << (2 * third))


class Netlist:
    def __init__(self, path, directions, functions):
        self.directions = directions
        self.functions = functions
        with open(path) as handle:
            text = handle.read()
        self.ports = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = net_name(name)
                if width:
                    high, low = (int(value) for value in re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        self.cells = {}
        instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        for master, name, body in instance.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {pin: net_name(net) for pin, net in connection.findall(body)}
            if pins:
                self.cells[net_name(name)] = (master, pins)
        self.drivers = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions.get((master, pin))
                if direction is None:
                    sys.exit(f"cone: no LEF direction for {master}/{pin}")
                if direction == "OUTPUT":
                    self.drivers[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("", port)
        self.registers = {base(name): name for name, (master, _) in self.cells.items() if REGISTER.match(master)}
        self.values = {}

    def source(self, net):
        """Where a cone stops on a net (register, port, macro or gate output), or None for logic."""
        if net not in self.drivers:
            return ("open", net)
        name, pin = self.drivers[net]
        if name == "":
            return ("port", pin)
        master = self.cells[name][0]
        if REGISTER.match(master):
            return ("register", base(name), pin)
        if master.startswith("fake"):
            return ("macro", name, pin)
        if CLOCK_GATE.match(master):
            return ("gate", name, pin)
        return None

    def value(self, net):
        """Simulated values of a net on every vector."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source(current)
            if source is not None:
                if source[0] == "port" and source[1] in LOW_PORTS:
                    self.values[current] = 0
                elif source[0] == "open":
                    self.values[current] = 0
                else:
                    self.values[current] = pattern(repr(source))
                stack.pop()
                continue
            name, pin = self.drivers[current]
            master, pins = self.cells[name]
            inputs = [input_net for input_pin, input_net in pins.items()
                      if self.directions[(master, input_pin)] != "OUTPUT"]
            missing = [input_net for input_net in inputs if input_net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            expression = self.functions.get((master, pin))
            if expression is None:
                sys.exit(f"cone: no function for {master}/{pin}")
            scope = {input_pin: self.values[input_net] for input_pin, input_net in pins.items()
                     if self.directions[(master, input_pin)] != "OUTPUT"}
            scope["MASK"] = MASK
            self.values[current] = eval(compiled(expression), {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def clock_gate(self, register):
        """The clock gate in front of a register, through the clock tree's buffers, or None."""
        net = self.cells[self.registers[register]][1].get("CLK")
        while net in self.drivers and self.drivers[net][0]:
            name = self.drivers[net][0]
            master, pins = self.cells[name]
            if CLOCK_GATE.match(master):
                return name
            if not CLOCK_PATH.match(master):
                return None
            net = pins["A"]
        return None

    def next_state(self, register):
        """D as the register sees it: its own QN inverted where the clock gate's enable is low."""
        name = self.registers[register]
        pins = self.cells[name][1]
        data = self.value(pins["D"])
        gate = self.clock_gate(register)
        if gate is None:
            return data
        gate_pins = self.cells[gate][1]
        enable = self.value(gate_pins["ENA"]) | self.value(gate_pins["SE"])
        held = ~self.value(pins["QN"]) & MASK
        return (enable & data) | (~enable & held & MASK)

    def asynchronous(self, register):
        """Values on a register's pins other than clock, data, output and scan."""
        master, pins = self.cells[self.registers[register]]
        return {pin: self.value(net) for pin, net in pins.items()
                if pin not in REGISTER_PINS and self.directions[(master, pin)] != "OUTPUT"}

    def clock_root(self, register):
        """The clock port behind a register, through buffers and gates."""
        net = self.cells[self.registers[register]][1].get("CLK")
        while net in self.drivers and self.drivers[net][0]:
            master, pins = self.cells[self.drivers[net][0]]
            net = pins["CLK"] if CLOCK_GATE.match(master) else pins.get("A")
        return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="the start's routed netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cones", required=True)
    options = parser.parse_args()

    directions = read_lef_directions(options.lef)
    functions = read_liberty_functions(options.lib)
    routed = Netlist(options.routed, directions, functions)
    new = Netlist(options.new, directions, functions)

    # Changed registers
    added = sorted(set(new.registers) - set(routed.registers))
    dropped = sorted(set(routed.registers) - set(new.registers))
    if dropped:
        sys.exit(f"cone: registers of the start missing from the new netlist: {' '.join(dropped)}")
    common = sorted(set(new.registers) & set(routed.registers))
    replaced = [register for register in common
                if kind(new.cells[new.registers[register]][0]) != kind(routed.cells[routed.registers[register]][0])
                or new.clock_root(register) != routed.clock_root(register)
                or new.asynchronous(register) != routed.asynchronous(register)]
    changed = [register for register in common
               if register not in replaced and new.next_state(register) != routed.next_state(register)]
    cone_registers = added + replaced + changed

    # Nets of the routed netlist by their values; nets with almost no ones or zeros carry too little to
    # be matched on
    by_value = {}
    for net, driver in routed.drivers.items():
        value = routed.value(net)
        ones = bin(value).count("1")
        if ones < VECTORS // 100 or ones > VECTORS - VECTORS // 100:
            continue
        name = driver[0]
        preferred = name != "" and not name.startswith("hold")
        if value not in by_value or (preferred and not by_value[value][1]):
            by_value[value] = (net, preferred)

    def stop(net):
        source = new.source(net)
        if source is not None and source[0] == "register" and source[1] in added:
            return ("new", source[1], source[2])
        if source is not None and source[0] in ("port", "macro", "register"):
            value = new.value(net)
            if value in by_value:
                return ("net", by_value[value][0])
            if source[0] == "port":
                return ("net", source[1])
            if source[0] == "macro":
                return ("net", routed.cells[source[1]][1][source[2]])
            return ("net", routed.cells[routed.registers[source[1]]][1][source[2]])
        if source is not None:
            return ("problem", source)
        value = new.value(net)
        if value in by_value:
            return ("net", by_value[value][0])
        return None

    # Cones
    cone_cells = set()
    boundaries = {}
    register_cells = {}
    problems = []
    for register in cone_registers:
        cells = set()
        stack = [new.cells[new.registers[register]][1]["D"]]
        if register in replaced:
            master, pins = new.cells[new.registers[register]]
            stack += [net for pin, net in pins.items() if pin in new.asynchronous(register)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            boundary = stop(net)
            if boundary is not None:
                if boundary[0] == "problem":
                    problems.append(f"{register}: cone reaches {boundary[1]}")
                boundaries[net] = boundary
                continue
            name = new.drivers[net][0]
            cells.add(name)
            master, pins = new.cells[name]
            for pin, input_net in pins.items():
                if directions[(master, pin)] != "OUTPUT":
                    stack.append(input_net)
        register_cells[register] = cells
        cone_cells |= cells

    # Siblings: registers of the start on the same clock source in the new netlist, the same gate or the
    # same port, ranked by how much of the cone's boundary and name they share. The ECO takes the first
    # one whose output leads straight to its successor on a scan chain.
    siblings = {}
    gate_registers = defaultdict(list)
    port_registers = defaultdict(list)
    for register in new.registers:
        if register in added:
            continue
        gate = new.clock_gate(register)
        if gate is not None:
            gate_registers[gate].append(register)
        else:
            port_registers[new.clock_root(register)].append(register)
    for register in added:
        gate = new.clock_gate(register)
        candidates = gate_registers[gate] if gate is not None else port_registers[new.clock_root(register)]
        candidates = [other for other in candidates if ".sync_" not in other]
        if not candidates:
            problems.append(f"{register}: no register of 1.1 shares its clock")
            continue
        prefix = register.rsplit("[", 1)[0].rsplit(".", 1)[0]
        reads = {new.cells[new.registers[register]][1]["D"]} | \
            {net for name in register_cells[register] for net in new.cells[name][1].values()}

        def rank(other):
            data = new.cells[new.registers[other]][1]["D"]
            common = len(os.path.commonprefix([register, other]))
            return (other.startswith(prefix + "."), data in reads, common, -len(other), other)
        siblings[register] = (gate, sorted(candidates, key=rank, reverse=True)[:SIBLINGS])

    def change(register):
        if register in added:
            return "new"
        return "replaced" if register in replaced else "changed"

    by_master = defaultdict(int)
    for name in cone_cells:
        by_master[new.cells[name][0]] += 1
    with open(options.report, "w") as report:
        report.write(f"Routed netlist of the start: {options.routed}\nSynthesized netlist of the patch: {options.new}\n")
        report.write(f"Simulation: {VECTORS} random vectors, scan_en and scan_mode low\n\n")
        report.write(f"Registers: {len(routed.registers)} in the start, {len(new.registers)} in the new netlist\n")
        report.write(f"Changed registers: {len(cone_registers)} ({len(added)} new, {len(replaced)} replaced, "
                     f"{len(changed)} with a new next state)\n")
        for register in cone_registers:
            gate, ranked = siblings.get(register, (new.clock_gate(register), ["-"]))
            sibling = ranked[0]
            clock = new.clock_root(register) + (f" behind {gate}" if gate else "")
            report.write(f"  {register:40s} {change(register):8s} {len(register_cells[register]):4d} cone cells, "
                         f"clock {clock}, sibling {sibling}\n")
            if register in replaced:
                report.write(f"    {routed.registers[register]} ({routed.cells[routed.registers[register]][0]}) becomes "
                             f"{new.registers[register]} ({new.cells[new.registers[register]][0]})\n")
        report.write(f"\nCone: {len(cone_cells)} logic cells, {len(cone_cells) + len(added)} with the new registers, "
                     f"{len(boundaries)} nets read from the routed design or new registers\n")
        for master in sorted(by_master):
            report.write(f"  {master:28s} {by_master[master]}\n")
        for problem in problems:
            report.write(f"Problem: {problem}\n")
    if problems:
        sys.exit("cone: " + "; ".join(problems))

    with open(options.cones, "w") as cones:
        for register in cone_registers:
            master, pins = new.cells[new.registers[register]]
            sibling = " ".join(f"{{{other}}}" for other in siblings[register][1]) if register in siblings else ""
            other = " ".join(f"{pin} {{{pins[pin]}}}" for pin in sorted(new.asynchronous(register)))
            cones.write(f"register {{{register}}} {{{new.registers[register]}}} {master} {change(register)} "
                        f"{{{pins['D']}}} {{{pins['QN']}}} {{{sibling}}} {{{new.clock_root(register) or ''}}} {{{other}}}\n")
        for name in sorted(cone_cells):
            master, pins = new.cells[name]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            cones.write(f"cell {{{name}}} {master} {{{connections}}}\n")
        for net, boundary in sorted(boundaries.items()):
            if boundary[0] == "net":
                cones.write(f"boundary {{{net}}} net {{{boundary[1]}}}\n")
            else:
                cones.write(f"boundary {{{net}}} register {{{boundary[1]}}}\n")


if __name__ == "__main__":
    main()
