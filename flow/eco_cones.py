#!/usr/bin/env python3
# ============================================================================
# eco_cones.py    Changed register cones between two synthesized netlists
# ============================================================================

"""Compares the netlist of a routed layout with one synthesized from changed
RTL, register by register, and writes the edits that carry the
change into the layout as Tcl lists for flow/eco_abort.tcl.

Registers, clock gates and macros keep their names from synthesis to layout
and from one synthesis to the next, while gates and nets do not, and a
changed RTL moves the structure of logic that it did not change. The layout's
own repairs rebuild logic too, so a net name says nothing of its function. So every input pin of such a cell, and every
output port, is compared by value: both netlists are simulated from the same
random values on the register outputs and input ports, with the cells'
Liberty functions, and a pin whose values differ is an endpoint of the
change. Random values miss changes behind wide decodes, so every pin that
they leave equal is then proved equal, or shown changed, by the SMT solver
z3. The gates in front of a changed pin in the new netlist are its cone.
A cone stops at every net that equals a net of the layout, proved so by z3,
so that the change reuses the layout's logic, reset tree and buffering.
"""

import argparse
import fnmatch
import random
import re
import subprocess
import tempfile
import sys
from pathlib import Path

sys.setrecursionlimit(200000)

SEQUENTIAL = re.compile(r"^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp|RM_IHPSG13_)")
TIE_CELLS = {"sg13g2_tiehi", "sg13g2_tielo"}


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def liberty_functions(path):
    """Output pin functions of every cell, as Liberty writes them."""
    functions = {}
    cell = pin = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            functions.setdefault(cell, {})
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[cell][pin] = match.group(1)
    return functions


class Expression:
    """A Liberty function, evaluated on integers that hold one bit a vector."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise NetlistError(f"cannot read the function {text}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def parse_and(self):
        terms = [self.parse_unary()]
        while self.peek() in ("*", "&") or (self.peek() not in (None, ")", "+", "|", "^")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.parse_unary())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            node = ("not", [self.parse_unary()])
        elif self.peek() == "(":
            self.take()
            node = self.parse_or()
            if self.take() != ")":
                raise NetlistError("unbalanced function")
            node = node
        else:
            token = self.take()
            if token is None:
                raise NetlistError("function ends early")
            node = ("const", token) if token in ("0", "1") else ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1]))

    def smt(self, values, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return "true" if node[1] == "1" else "false"
        terms = " ".join(self.smt(values, child) for child in node[1])
        return f"({kind} {terms})"

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] == "1" else 0
        results = [self.evaluate(values, mask, child) for child in node[1]]
        if kind == "not":
            return ~results[0] & mask
        result = results[0]
        for value in results[1:]:
            if kind == "and":
                result &= value
            elif kind == "or":
                result |= value
            else:
                result ^= value
        return result


def expand_ports(direction, width, names):
    ports = {}
    for name in names.split(","):
        name = name.strip()
        if not name:
            continue
        if width:
            high, low = (int(value) for value in re.findall(r"-?\d+", width))
            for bit in range(min(low, high), max(low, high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if re.search(r"^\s*assign\b", text, re.M):
        raise NetlistError(f"{path}: assign statements are not read")

    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        ports.update(expand_ports(match.group(1), match.group(2), match.group(3)))

    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "reg"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]+)?\s*\)", body):
            connection = pin.group(2)
            if not connection:
                continue
            if connection.startswith("{"):
                # bus pin, most significant bit first
                bits = [bit.strip() for bit in connection[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit.lstrip("\\")
            else:
                pins[pin.group(1)] = connection.lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        raise NetlistError(f"{path}: no cells read")
    return ports, cells


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports, self.cells = read_netlist(path)
        self.drivers = {}
        self.loads = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name] = ("port", name)
            else:
                self.loads.setdefault(name, []).append(("port", name))
        for name, (master, pins) in self.cells.items():
            if master not in directions:
                raise NetlistError(f"{path}: no LEF view of {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.drivers:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.directions = directions
        self.memo = {}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.directions[master][pin] != "OUTPUT"}

    # Value of a net for the random vectors given to the start points
    def value(self, net, start, functions, mask):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                self.memo[current] = mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                raise NetlistError(f"{self.path}: net {current} has no driver")
            cell, pin = driver
            if cell == "port" or self.sequential(cell):
                key = pin if cell == "port" else f"{cell}/{pin}"
                self.memo[current] = start(key)
                stack.pop()
                continue
            master = self.cells[cell][0]
            inputs = self.inputs(cell)
            missing = [source for source in inputs.values() if source not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            expression = functions.get((master, pin))
            if expression is None:
                raise NetlistError(f"{self.path}: no function for {master}/{pin}")
            values = {name: self.memo[source] for name, source in inputs.items()}
            self.memo[current] = expression.evaluate(values, mask)
            stack.pop()
        return self.memo[net]

    # SMT-LIB terms of the nets in front of the given ones
    def smt(self, nets, prefix, functions, starts, lines, defined):
        stack = list(nets)
        while stack:
            current = stack[-1]
            if current in defined:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                defined[current] = "true" if current.endswith("1") else "false"
                stack.pop()
                continue
            cell, pin = self.drivers[current]
            if cell == "port" or self.sequential(cell):
                key = pin if cell == "port" else f"{cell}/{pin}"
                if key not in starts:
                    starts[key] = f"s{len(starts)}"
                    lines.append(f"(declare-const {starts[key]} Bool)")
                defined[current] = starts[key]
                stack.pop()
                continue
            inputs = self.inputs(cell)
            missing = [source for source in inputs.values() if source not in defined]
            if missing:
                stack.extend(missing)
                continue
            name = f"{prefix}{len(defined)}"
            term = functions[(self.cells[cell][0], pin)].smt({pin_name: defined[source] for pin_name, source in inputs.items()})
            lines.append(f"(define-fun {name} () Bool {term})")
            defined[current] = name
            stack.pop()

    def endpoints(self):
        points = {}
        for name in self.cells:
            if self.sequential(name):
                for pin, net in self.inputs(name).items():
                    points[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                points[("port", name)] = name
        return points


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

class Simulation:
    """Random values of the start points, the same for both netlists."""

    def __init__(self, bits, seed):
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.generator = random.Random(seed)
        self.vectors = {}

    # A quarter of the start points lean to 1 and a quarter to 0, so that
    # wide decodes and long products also see both values.
    def start(self, key):
        if key not in self.vectors:
            lean = self.generator.random()
            value = self.generator.getrandbits(self.bits)
            if lean < 0.25:
                value |= self.generator.getrandbits(self.bits) | self.generator.getrandbits(self.bits)
            elif lean < 0.5:
                value &= self.generator.getrandbits(self.bits) & self.generator.getrandbits(self.bits)
            self.vectors[key] = value
        return self.vectors[key]


def compare(old, new, functions, simulation, inserted):
    """Endpoints whose values differ between the two netlists."""
    start = simulation.start
    mask = simulation.mask

    # outputs that the layout's scan insertion drives are not compared
    old_points = {point: net for point, net in old.endpoints().items()
                  if not (point[0] == "port" and any(fnmatch.fnmatchcase(point[1], pattern) for pattern in inserted))}
    new_points = {point: net for point, net in new.endpoints().items() if point in old_points or point[0] != "port"}
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            if point[0] == "port" or point[0] in old.cells:
                raise NetlistError(f"endpoint {point[0]}/{point[1]} is new on a kept cell or port")
            continue
        if old.value(old_points[point], start, functions, mask) != new.value(net, start, functions, mask):
            changed.append(point)
    changed.extend(prove(old, new, functions, old_points, new_points,
                         [point for point in sorted(new_points) if point in old_points and point not in changed]))
    changed.sort()
    added = sorted(name for name in new.cells if new.sequential(name) and name not in old.cells)
    removed = sorted(name for name in old.cells if old.sequential(name) and name not in new.cells)
    for name in added:
        if not new.cells[name][0].startswith("sg13g2_df"):
            raise NetlistError(f"added cell {name} is not a plain flip-flop")
    return changed, added, removed


def prove(old, new, functions, old_points, new_points, points):
    """Pins that z3 shows to differ, among those that random values left equal."""
    differ = differing(old, new, functions, [(old_points[point], new_points[point]) for point in points])
    return [point for point, answer in zip(points, differ) if answer]


def differing(old, new, functions, pairs):
    """For each pair of an old and a new net, whether z3 finds them unequal."""
    if not pairs:
        return []
    lines = ["(set-logic QF_UF)"]
    starts = {}
    old_terms = {}
    new_terms = {}
    old.smt([first for first, _ in pairs], "a", functions, starts, lines, old_terms)
    new.smt([second for _, second in pairs], "b", functions, starts, lines, new_terms)
    for first, second in pairs:
        lines.append(f"(push 1)(assert (not (= {old_terms[first]} {new_terms[second]})))(check-sat)(pop 1)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as stream:
        stream.write("\n".join(lines) + "\n")
        query = stream.name
    try:
        result = subprocess.run(["z3", "-smt2", "-T:1800", query], capture_output=True, text=True, check=False)
    except OSError as error:
        raise NetlistError(f"cannot run z3: {error}")
    finally:
        Path(query).unlink()
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        raise NetlistError(f"z3 gave {len(answers)} answers for {len(pairs)} nets: {result.stdout[-200:]} {result.stderr[-200:]}")
    return [answer == "sat" for answer in answers]


def match_nets(old, new, functions, simulation, roots, layout_nets):
    """New nets of the cones that equal a net of the layout, proved."""
    index = {}
    for net, driver in old.drivers.items():
        if driver[0] == "port" or old.sequential(driver[0]) or old.cells[driver[0]][0] in TIE_CELLS:
            continue
        if net not in layout_nets:
            continue
        value = old.value(net, simulation.start, functions, simulation.mask)
        if value in (0, simulation.mask):
            continue
        index.setdefault(value, net)
    refuted = set()
    confirmed = {}
    while True:
        candidates = {}
        # walk the cones, stopping at confirmed nets and at new candidates
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in confirmed:
                continue
            driver = new.drivers.get(net)
            if driver is None or driver[0] == "port" or new.sequential(driver[0]):
                continue
            if new.cells[driver[0]][0] in TIE_CELLS:
                continue
            value = new.value(net, simulation.start, functions, simulation.mask)
            match = index.get(value)
            if match is not None and (match, net) not in refuted:
                candidates[net] = match
                continue
            stack.extend(new.inputs(driver[0]).values())
        if not candidates:
            return confirmed
        pairs = [(match, net) for net, match in sorted(candidates.items())]
        for (match, net), differs in zip(pairs, differing(old, new, functions, pairs)):
            if differs:
                refuted.add((match, net))
            else:
                confirmed[net] = match


def cone(new, nets, matched):
    gates = []
    seen = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in matched:
            continue
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "port" or new.sequential(driver[0]):
            continue
        if new.cells[driver[0]][0] in TIE_CELLS:
            continue
        if driver[0] in seen:
            continue
        seen.add(driver[0])
        gates.append(driver[0])
        stack.extend(new.inputs(driver[0]).values())
    return sorted(gates)


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

def tcl_word(text):
    return "{" + text + "}"


def reference(new, net, gates, added, matched):
    """How the layout finds a net of the new netlist."""
    if net in matched:
        return f"net {tcl_word(matched[net])}"
    if re.fullmatch(r"1'b[01]", net):
        raise NetlistError(f"constant {net} feeds the cone: expected a tie cell")
    driver = new.drivers.get(net)
    if driver is None:
        raise NetlistError(f"net {net} of the cone has no driver")
    cell, pin = driver
    if cell == "port":
        return f"port {tcl_word(pin)}"
    if cell != "port" and new.cells[cell][0] in TIE_CELLS:
        # every load gets a tie cell of its own, as in the layout
        return f"tie {new.cells[cell][0]} {pin}"
    if cell in gates or cell in added:
        return f"new {tcl_word(net)}"
    return f"pin {tcl_word(cell)} {pin}"


def write_edits(path, new, changed, added, removed, gates, matched):
    lines = [
        "# Generated by flow/eco_cones.py from the layout's netlist and the changed",
        "# RTL's netlist. Do not edit.",
        "",
    ]

    # new gates, each pin with the net it takes
    lines.append("set eco_gates {")
    for name in gates:
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if new.directions[master][pin] == "OUTPUT":
                connections.append(f"{pin} {{new {tcl_word(net)}}}")
            else:
                connections.append(f"{pin} {{{reference(new, net, gates, added, matched)}}}")
        lines.append(f"    {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("")

    # New flops. Pins fed straight from a register, clock gate or port take
    # the net of the same pin of a kept flop on that net, nearest first.
    lines.append("set eco_flops {")
    for name in added:
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if new.directions[master][pin] == "OUTPUT":
                connections.append(f"{pin} {{new {tcl_word(net)}}}")
                continue
            driver = new.drivers.get(net)
            if net in matched or (driver is not None and driver[0] != "port"
                                  and (driver[0] in gates or new.cells[driver[0]][0] in TIE_CELLS)):
                connections.append(f"{pin} {{{reference(new, net, gates, added, matched)}}}")
                continue
            siblings = sorted(load for load, load_pin in new.loads.get(net, [])
                              if load != "port" and load_pin == pin and load not in added)
            if not siblings:
                raise NetlistError(f"{name}/{pin}: no kept flop shares net {net}")
            connections.append(f"{pin} {{like {{{' '.join(tcl_word(s) for s in siblings)}}}}}")
        lines.append(f"    {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}")
    lines.append("}")
    lines.append("")

    # kept endpoints moved to the new cones
    lines.append("set eco_endpoints {")
    for cell, pin in changed:
        if cell == "port":
            raise NetlistError(f"output port {pin} changed: not supported")
        net = new.inputs(cell)[pin]
        lines.append(f"    {{{tcl_word(cell)} {pin} {{{reference(new, net, gates, added, matched)}}}}}")
    lines.append("}")
    lines.append("")

    lines.append("set eco_removed_registers {" + " ".join(tcl_word(name) for name in removed) + "}")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", required=True, help="cell library with the cells' functions")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout's scan drives")
    parser.add_argument("--vectors", type=int, default=1 << 16, help="random vectors for the comparison")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--report", required=True, help="listing of the changed endpoints")
    args = parser.parse_args()

    try:
        directions = pin_directions(args.lef)
        old = Netlist(args.old, directions)
        new = Netlist(args.new, directions)
        functions = {}
        for cell, pins in liberty_functions(args.liberty).items():
            for pin, text in pins.items():
                functions[(cell, pin)] = Expression(text)
        simulation = Simulation(args.vectors, args.seed)
        changed, added, removed = compare(old, new, functions, simulation, args.inserted)
        if removed:
            raise NetlistError(f"registers removed by the change: {' '.join(removed)}")
        if not changed and not added:
            raise NetlistError("the two netlists have the same registers and logic")
        roots = [new.inputs(cell)[pin] for cell, pin in changed]
        for name in added:
            master, pins = new.cells[name]
            roots.extend(net for pin, net in pins.items()
                         if directions[master][pin] != "OUTPUT" and new.drivers.get(net, ("port",))[0] != "port"
                         and not new.sequential(new.drivers[net][0]))
        matched = match_nets(old, new, functions, simulation, roots, set(old.drivers))
        gates = cone(new, roots, matched)
        write_edits(args.edits, new, changed, added, removed, gates, matched)
    except (NetlistError, OSError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    with open(args.report, "w") as stream:
        stream.write(f"# endpoints whose logic changed: {len(changed)}\n")
        for cell, pin in changed:
            stream.write(f"changed {cell}/{pin}\n")
        stream.write(f"# registers added: {len(added)}\n")
        for name in added:
            stream.write(f"added {name}\n")
        stream.write(f"# gates in the new cones: {len(gates)}\n")
        stream.write(f"# nets of the layout that the cones reuse: {len(matched)}\n")
        for net, match in sorted(matched.items()):
            stream.write(f"reused {match} for {net}\n")
    print(f"eco_cones: {len(changed)} endpoints changed, {len(added)} registers added, "
          f"{len(gates)} gates in the cones, {len(matched)} layout nets reused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
