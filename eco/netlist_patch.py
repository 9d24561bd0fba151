#!/usr/bin/env python3
# ============================================================================
# netlist_patch.py : functional patch from a routed and a new netlist
# ============================================================================
"""Nets of the two netlists are paired by their values on random vectors,
keyed by register, port and macro pin names, and every pair is then proved
equal by an SMT solver before the routed net is reused. A pair that the
vectors suggest but the solver refutes is copied instead, and listed."""

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict

# Lanes of 64 vectors, each with its own chance of a one, so that wide AND
# and OR terms, such as an address at its last word, take both values.
LANES = 160
WIDTH = 64 * LANES
MASK = (1 << WIDTH) - 1
BIASES = [(0, 1), (1, 2), (2, 2), (1, 4), (4, 4), (1, 5), (5, 5)]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


def read_liberty(path):
    """Cell name -> {"inputs": set, "outputs": {pin: function or None}, "seq": bool}."""
    text = open(path).read()
    cells = {}
    position = 0
    cell_start = re.compile(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{')
    while True:
        found = cell_start.search(text, position)
        if not found:
            break
        name = found.group(1)
        depth = 1
        index = found.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        body = text[found.end():index]
        position = index
        cell = {"inputs": set(), "outputs": {}, "seq": False}
        if re.search(r"\b(ff|latch|statetable)\s*\(", body):
            cell["seq"] = True
        for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_\[\]]+)"?\s*\)\s*\{', body):
            pin_depth = 1
            pin_index = pin.end()
            while pin_depth:
                if body[pin_index] == "{":
                    pin_depth += 1
                elif body[pin_index] == "}":
                    pin_depth -= 1
                pin_index += 1
            pin_body = body[pin.end():pin_index]
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
            if not direction:
                continue
            if direction.group(1) == "input":
                cell["inputs"].add(pin.group(1))
            elif direction.group(1) in ("output", "inout"):
                cell["outputs"][pin.group(1)] = function.group(1) if function else None
        for bus in re.finditer(r'\bbus\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
            direction = re.search(r'direction\s*:\s*"?(\w+)', body[bus.end():bus.end() + 400])
            if direction and direction.group(1) == "input":
                cell["inputs"].add(bus.group(1))
            elif direction:
                cell["outputs"][bus.group(1)] = None
        cells[name] = cell
    return cells


def is_input(library, pin):
    return pin in library["inputs"] or pin.split("[")[0] in library["inputs"]


def compile_function(expression):
    """Liberty function (! * + ^, parentheses, 0, 1) -> callable on a dict of words."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() == "+":
            take()
            left, right = node, parse_xor()
            node = (lambda a, b: lambda v: a(v) | b(v))(left, right)
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            left, right = node, parse_and()
            node = (lambda a, b: lambda v: a(v) ^ b(v))(left, right)
        return node

    def parse_and():
        node = parse_unary()
        while peek() == "*" or (peek() not in (None, "+", "^", ")", "*", "'")):
            if peek() == "*":
                take()
            left, right = node, parse_unary()
            node = (lambda a, b: lambda v: a(v) & b(v))(left, right)
        return node

    def parse_unary():
        if peek() == "!":
            take()
            inner = parse_unary()
            node = lambda v, inner=inner: ~inner(v) & MASK
        else:
            node = parse_atom()
        while peek() == "'":
            take()
            node = (lambda inner: lambda v: ~inner(v) & MASK)(node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + expression)
            return node
        if token == "0":
            return lambda v: 0
        if token == "1":
            return lambda v: MASK
        return lambda v, token=token: v[token]

    result = parse_or()
    if position != len(tokens):
        raise ValueError("unparsed function " + expression)
    return result


def function_sexpr(expression, inputs):
    """Liberty function -> SMT-LIB term over the given input terms."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() == "+":
            take()
            node = f"(or {node} {parse_xor()})"
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = f"(xor {node} {parse_and()})"
        return node

    def parse_and():
        node = parse_unary()
        while peek() == "*" or (peek() not in (None, "+", "^", ")", "*", "'")):
            if peek() == "*":
                take()
            node = f"(and {node} {parse_unary()})"
        return node

    def parse_unary():
        if peek() == "!":
            take()
            node = f"(not {parse_unary()})"
        else:
            node = parse_atom()
        while peek() == "'":
            take()
            node = f"(not {node})"
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            take()
            return node
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return inputs[token]

    return parse_or()


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------


class Netlist:
    def __init__(self):
        self.ports = {}        # bit name -> "input" / "output"
        self.instances = {}    # name -> (cell, {pin bit: net})
        self.aliases = {}      # net -> net (assign)
        self.widths = {}       # bus name -> (msb, lsb)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    netlist = Netlist()
    body = text[text.index("module"):text.rindex("endmodule")]
    body = body[body.index(";") + 1:]
    # Statements end at ';', and an escaped name ends at white space.
    statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
    for statement in statements:
        statement = statement.strip()[:-1].strip()
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("input", "output", "inout", "wire"):
            rest = statement[len(head):].strip()
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            if bus:
                msb, lsb, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
            else:
                msb = lsb = None
                names = rest
            for name in split_top(names):
                name = unescape(name)
                if msb is not None:
                    netlist.widths[name] = (msb, lsb)
                    bits = [f"{name}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
                else:
                    bits = [name]
                if head in ("input", "output", "inout"):
                    for bit in bits:
                        netlist.ports[bit] = head
            continue
        if head == "assign":
            left, right = statement[len(head):].split("=", 1)
            left_bits = expand(netlist, left)
            right_bits = expand(netlist, right)
            for target, source in zip(left_bits, right_bits):
                netlist.aliases[target] = source
            continue
        match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]\.]*)\s*\((.*)\)\s*$",
                         statement, re.S)
        if not match:
            continue
        cell, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for connection in split_top(connections):
            pin = re.match(r"\s*\.([A-Za-z0-9_]+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin:
                continue
            bits = expand(netlist, pin.group(2))
            if len(bits) == 1:
                pins[pin.group(1)] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - offset}]"] = bit
        netlist.instances[name] = (cell, pins)
    return netlist


def expand(netlist, expression):
    """Net expression -> list of bit names, most significant first."""
    expression = expression.strip()
    if not expression:
        return [None]
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits.extend(expand(netlist, part))
        return bits
    constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxX_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
    name = unescape(expression)
    select = re.match(r"(.*)\[(\d+):(\d+)\]$", name)
    if select and not expression.startswith("\\"):
        base, msb, lsb = select.group(1), int(select.group(2)), int(select.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{base}[{i}]" for i in range(msb, lsb + step, step)]
    if name in netlist.widths:
        msb, lsb = netlist.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


# ----------------------------------------------------------------------------
# Values on random vectors
# ----------------------------------------------------------------------------


def register_key(instance):
    """A register's name without the suffix that synthesis appends."""
    return re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance)


class Model:
    def __init__(self, netlist, cells, holds):
        self.netlist = netlist
        self.cells = cells
        self.holds = holds
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.sources = {}
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if net is None:
                    continue
                base_pin = pin.split("[")[0]
                if library and (pin in library["outputs"] or base_pin in library["outputs"]):
                    self.driver[net] = (name, pin)
                elif library is None and self.is_macro_output(cell, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
        return net

    def is_macro_output(self, cell, pin):
        return pin in self.holds.get("macro_outputs", {}).get(cell, set()) or \
            pin.split("[")[0] in self.holds.get("macro_outputs", {}).get(cell, set())

    def is_sequential(self, instance):
        """Registers, latches, macros and hardened blocks: their outputs are sources."""
        cell = self.netlist.instances[instance][0]
        library = self.cells.get(cell)
        return library is None or library["seq"] or any(
            function is None for function in library["outputs"].values())

    def random_word(self, key):
        generator = random.Random(key)
        word = 0
        for lane in range(LANES):
            kind, depth = BIASES[lane % len(BIASES)]
            bits = generator.getrandbits(64)
            for _ in range(depth):
                other = generator.getrandbits(64)
                bits = bits & other if kind == 1 else bits | other
            word |= bits << (64 * lane)
        return word

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current is None:
                self.values[current] = 0
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = MASK if current == "1'b1" else 0
                stack.pop()
                continue
            if current in self.holds.get("constants", {}):
                self.values[current] = MASK if self.holds["constants"][current] else 0
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = self.random_word("net:" + current)
                self.sources[current] = "net:" + current
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell, pins = self.netlist.instances[instance]
            library = self.cells.get(cell)
            if library is None or library["seq"] or library["outputs"].get(pin) is None:
                key = register_key(instance) + "/" + pin
                self.values[current] = self.random_word("reg:" + key)
                self.sources[current] = key
                stack.pop()
                continue
            missing = [pins.get(input_pin) for input_pin in library["inputs"]
                       if pins.get(input_pin) not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {input_pin: self.values[pins.get(input_pin)] for input_pin in library["inputs"]}
            function = compiled(library["outputs"][pin])
            self.values[current] = function(inputs)
            stack.pop()
        return self.values[net]


def cone_terms(model, net, prefix, definitions, sources, done):
    """SMT-LIB definitions of a net's cone, down to registers, ports and macros."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in done:
            stack.pop()
            continue
        name = f"{prefix}{len(done)}"
        if current is None or current in ("1'b0", "1'b1") or current in model.holds.get("constants", {}):
            value = current == "1'b1" or model.holds.get("constants", {}).get(current) == 1
            done[current] = "true" if value else "false"
            stack.pop()
            continue
        driver = model.driver.get(current)
        library = model.cells.get(model.netlist.instances[driver[0]][0]) if driver else None
        if driver is None or model.is_sequential(driver[0]) or library["outputs"].get(driver[1]) is None:
            key = model.sources.get(current)
            if key is None:
                model.value(current)
                key = model.sources.get(current, "net:" + current)
            variable = "s" + re.sub(r"[^A-Za-z0-9]", "_", key) + f"_{abs(hash(key)) % 1000000007}"
            sources.add(variable)
            done[current] = variable
            stack.pop()
            continue
        cell, pins = model.netlist.instances[driver[0]]
        missing = [pins.get(pin) for pin in library["inputs"] if pins.get(pin) not in done]
        if missing:
            stack.extend(missing)
            continue
        inputs = {pin: done[pins.get(pin)] for pin in library["inputs"]}
        definitions.append(f"(define-fun {name} () Bool {function_sexpr(library['outputs'][driver[1]], inputs)})")
        done[current] = name
        stack.pop()
    return done[net]


def proved_equal(new, new_net, old, old_net, solver):
    definitions = []
    sources = set()
    left = cone_terms(new, new_net, "n", definitions, sources, {})
    right = cone_terms(old, old_net, "o", definitions, sources, {})
    query = [f"(declare-const {source} Bool)" for source in sorted(sources)]
    query += definitions
    query += [f"(assert (not (= {left} {right})))", "(check-sat)"]
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(query), capture_output=True, text=True)
    answer = result.stdout.strip()
    if answer not in ("sat", "unsat"):
        raise SystemExit(f"netlist_patch: the solver gave no answer for {new_net} and {old_net}: {result.stderr[-200:]}")
    return answer == "unsat"


def prove_all(new, old, pairs, solver, seconds=5):
    """The pairs (instance, pin, new net, old net) not proved equal, in one solver run."""
    definitions = []
    sources = set()
    new_done = {}
    old_done = {}
    checks = []
    for name, pin, new_net, old_net in pairs:
        left = cone_terms(new, new_net, "n", definitions, sources, new_done)
        right = cone_terms(old, old_net, "o", definitions, sources, old_done)
        checks.append(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")
    query = [f"(set-option :timeout {seconds * 1000})"]
    query += [f"(declare-const {source} Bool)" for source in sorted(sources)]
    query += definitions + checks
    result = subprocess.run([solver, "-in", "-smt2"], input="\n".join(query), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        raise SystemExit(f"netlist_patch: the solver answered {len(answers)} of {len(pairs)} checks: "
                         f"{result.stderr[-300:]}")
    differing = [pair for pair, answer in zip(pairs, answers) if answer != "unsat"]
    print(f"netlist_patch: {len(pairs) - len(differing)} of {len(pairs)} unchanged next states proved equal")
    return differing


_compiled = {}


def compiled(expression):
    if expression not in _compiled:
        _compiled[expression] = compile_function(expression)
    return _compiled[expression]


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------


def read_places(path):
    """Instance name -> (x, y) from a DEF's components."""
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            found = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    return places


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--macro-outputs", action="append", default=[],
                        help="CELL:PIN,PIN,... output pins of a macro without a Liberty cell here")
    parser.add_argument("--hold", action="append", default=[], help="NET=0|1 in both netlists")
    parser.add_argument("--scan-map", action="append", default=[], help="PLAIN:SCAN flip-flop masters")
    parser.add_argument("--skip-pin", action="append", default=[],
                        help="CELL:PIN input pins that the layout connects (clock, scan)")
    parser.add_argument("--skip-port", action="append", default=[],
                        help="output ports that the layout drives (scan outputs)")
    parser.add_argument("--solver", default="z3", help="SMT-LIB solver for the matches")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the places")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.liberty:
        cells.update(read_liberty(path))
    holds = {"constants": {}, "macro_outputs": defaultdict(set)}
    for item in arguments.hold:
        net, value = item.split("=")
        holds["constants"][net] = int(value)
    for item in arguments.macro_outputs:
        cell, pins = item.split(":")
        holds["macro_outputs"][cell].update(pins.split(","))
    scan_map = dict(item.split(":") for item in arguments.scan_map)
    skip_pins = defaultdict(set)
    for item in arguments.skip_pin:
        cell, pin = item.split(":")
        skip_pins[cell].add(pin)

    old = Model(read_verilog(arguments.old), cells, holds)
    new = Model(read_verilog(arguments.new), cells, holds)
    for model in (old, new):
        for port, direction in model.netlist.ports.items():
            if direction == "input":
                model.values[port] = model.random_word("port:" + port)
                model.sources[port] = "port:" + port

    # Old nets by value, skipping clocks and scan-only nets
    clock_value = old.value("clk") if "clk" in old.netlist.ports else None
    old_by_value = defaultdict(list)
    old_nets = set(old.driver) | set(old.loads) | set(old.netlist.ports)
    for net in old_nets:
        if net is None or net.startswith("1'b"):
            continue
        value = old.value(net)
        if value == clock_value:
            continue
        old_by_value[value].append(net)
    old_registers = {register_key(name): name for name in old.netlist.instances if old.is_sequential(name)}

    # Roots: data pins of sequential instances and macros, and output ports
    roots = []
    unproved = []
    new_registers = []
    changed_registers = []
    for name, (cell, pins) in sorted(new.netlist.instances.items()):
        if not new.is_sequential(name):
            continue
        key = register_key(name)
        old_name = old_registers.get(key)
        library = cells.get(cell)
        if old_name is None:
            new_registers.append(name)
        for pin, net in sorted(pins.items()):
            if library is not None and not is_input(library, pin):
                continue
            if library is None and new.is_macro_output(cell, pin):
                continue
            if pin in skip_pins.get(cell, set()):
                continue
            if old_name is None:
                roots.append((name, pin, net))
                continue
            old_net = old.netlist.instances[old_name][1].get(pin)
            if old_net is None or old.value(old_net) != new.value(net):
                roots.append((name, pin, net))
                if name not in changed_registers:
                    changed_registers.append(name)
            else:
                unproved.append((name, pin, net, old_net))

    # Synthesis may settle the RTL's free choices otherwise in the new
    # netlist, so a next state that the vectors find equal is proved too, and
    # one that the solver does not prove equal within its time is a root.
    for name, pin, net, old_net in prove_all(new, old, unproved, arguments.solver):
        roots.append((name, pin, net))
        if name not in changed_registers:
            changed_registers.append(name)
    new_ports = []
    for port, direction in sorted(new.netlist.ports.items()):
        if direction != "output" or any(re.fullmatch(pattern.replace("*", ".*"), port)
                                        for pattern in arguments.skip_port):
            continue
        if port not in old.netlist.ports:
            new_ports.append(port)
            roots.append(("PORT", port, new.resolve(port)))
        elif old.value(port) != new.value(port):
            roots.append(("PORT", port, new.resolve(port)))

    # Each cone is copied toward the place of the register it feeds: an old
    # register's own place, or the middle of its module for a new one.
    places = read_places(arguments.def_file)

    def target_of(instance):
        old_instance = old_registers.get(register_key(instance))
        if old_instance in places:
            return places[old_instance]
        module = instance.rsplit(".", 1)[0] + "." if "." in instance else ""
        points = [place for name, place in places.items() if name.startswith(module)] or list(places.values())
        return (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))

    def distance(net, target):
        driver = old.driver.get(net)
        place = places.get(driver[0]) if driver else None
        if place is None:
            return 0
        return abs(place[0] - target[0]) + abs(place[1] - target[1])

    # Cone copy
    refuted = []
    target = [None]
    lines = []
    created_nets = {}
    copied = []
    ties = []
    serial = [0]

    def tied(net):
        """A constant that synthesis wrote as such, not one that the vectors suggest."""
        if net in ("1'b0", "1'b1"):
            return True
        driver = new.driver.get(net)
        if driver is None:
            return False
        library = cells.get(new.netlist.instances[driver[0]][0])
        return library is not None and not library["inputs"] and \
            library["outputs"].get(driver[1]) in ("0", "1")

    def old_net_for(net):
        """An old net proved equal to this one, with the fewest loads."""
        # A port's own net feeds only its buffer, so buffered copies come
        # first, and then the nearest to the register fed.
        candidates = sorted(old_by_value.get(new.value(net), []),
                            key=lambda item: (item in old.netlist.ports, distance(item, target[0]) // 20000,
                                              len(old.loads.get(item, [])), item))
        for candidate in candidates[:6]:
            if proved_equal(new, net, old, candidate, arguments.solver):
                return candidate
            refuted.append((net, candidate))
        return None

    def build(net):
        if net in created_nets:
            return created_nets[net]
        value = new.value(net)
        if tied(net):
            created_nets[net] = ("TIE", 1 if value == MASK else 0)
            return created_nets[net]
        match = old_net_for(net) if value not in (0, MASK) else None
        if match is not None:
            created_nets[net] = ("OLD", match)
            return created_nets[net]
        instance, pin = new.driver.get(net, (None, None))
        if instance is None:
            raise SystemExit(f"netlist_patch: net {net} has no driver and no match in the routed netlist")
        cell, pins = new.netlist.instances[instance]
        if new.is_sequential(instance):
            if instance in new_registers:
                created_nets[net] = ("NEW", net)
                return created_nets[net]
            old_instance = old_registers.get(register_key(instance))
            if old_instance is not None and old.netlist.instances[old_instance][1].get(pin) is None:
                # a new output pin of a hardened block
                created_nets[net] = ("PIN", (old_instance, pin, net))
                return created_nets[net]
            raise SystemExit(f"netlist_patch: register output {net} of {instance} has no match")
        serial[0] += 1
        copy_name = f"eco_cell_{serial[0]}"
        copy_net = f"eco_net_{serial[0]}"
        created_nets[net] = ("NEW", copy_net)
        copied.append((copy_name, cell, instance))
        lines.append(f"eco_inst {tcl_word(copy_name)} {cell}")
        lines.append(f"eco_net {tcl_word(copy_net)}")
        lines.append(f"eco_connect {tcl_word(copy_name)} {pin} {tcl_word(copy_net)}")
        for input_pin in sorted(cells[cell]["inputs"]):
            connect(copy_name, input_pin, pins.get(input_pin))
        return created_nets[net]

    pin_nets = {}

    def connect(instance, pin, net):
        kind, target = build(net)
        if kind == "TIE":
            ties.append((instance, pin, target))
            lines.append(f"eco_tie {tcl_word(instance)} {pin} {target}")
        elif kind == "PIN":
            block, block_pin, block_net = target
            if block_net not in pin_nets:
                pin_nets[block_net] = f"eco_pin_{len(pin_nets) + 1}"
                lines.append(f"eco_net {tcl_word(pin_nets[block_net])}")
                lines.append(f"eco_connect {tcl_word(block)} {block_pin} {tcl_word(pin_nets[block_net])}")
            lines.append(f"eco_connect {tcl_word(instance)} {pin} {tcl_word(pin_nets[block_net])}")
        else:
            lines.append(f"eco_connect {tcl_word(instance)} {pin} {tcl_word(target)}")

    # New registers first, so that their outputs exist
    for name in new_registers:
        cell, pins = new.netlist.instances[name]
        master = scan_map.get(cell, cell)
        lines.append(f"eco_register {tcl_word(name)} {master}")
        for pin, net in sorted(pins.items()):
            if pin in cells[cell]["outputs"]:
                lines.append(f"eco_net {tcl_word(net)}")
                lines.append(f"eco_connect {tcl_word(name)} {pin} {tcl_word(net)}")
                created_nets[net] = ("NEW", net)
    disconnected = []
    for instance, pin, net in roots:
        if instance == "PORT":
            target[0] = target_of(pin)
            if pin in new_ports:
                lines.append(f"eco_port {tcl_word(pin)}")
            else:
                lines.append(f"eco_disconnect_port {tcl_word(pin)}")
            kind, target = build(net)
            if kind not in ("OLD", "NEW"):
                raise SystemExit(f"netlist_patch: port {pin} would be driven by {kind}")
            lines.append(f"eco_drive_port {tcl_word(pin)} {tcl_word(target if kind != 'PIN' else '')}")
            continue
        target_instance = old_registers.get(register_key(instance), instance)
        target[0] = target_of(instance)
        if instance not in new_registers:
            lines.append(f"eco_disconnect {tcl_word(target_instance)} {pin}")
            disconnected.append((target_instance, pin))
        connect(target_instance, pin, net)

    # Dead gates of the old netlist
    load_count = {net: len(loads) for net, loads in old.loads.items()}
    for instance, pin in disconnected:
        net = old.netlist.instances[instance][1].get(pin)
        if net is not None:
            load_count[net] -= 1
    used = set()
    for line in lines:
        words = line.split()
        if words[0] == "eco_connect":
            used.add(words[3].strip("{}"))
    removed = []
    pending = [old.netlist.instances[instance][1].get(pin) for instance, pin in disconnected]
    gone = set()
    while pending:
        net = pending.pop()
        if net is None or load_count.get(net, 0) > 0 or net in old.netlist.ports or net in used:
            continue
        if net not in old.driver:
            continue
        name, _ = old.driver[net]
        if name in gone or old.is_sequential(name):
            continue
        cell, pins = old.netlist.instances[name]
        library = cells[cell]
        outputs = [pin_net for pin, pin_net in pins.items() if pin in library["outputs"]]
        if any(load_count.get(pin_net, 0) > 0 or pin_net in used for pin_net in outputs):
            continue
        if any(pin_net == "clk" or (pin_net and pin_net.startswith("clknet")) for pin_net in pins.values()):
            continue
        gone.add(name)
        removed.append((name, cell))
        for pin, pin_net in pins.items():
            if pin in library["inputs"] and pin_net in load_count:
                load_count[pin_net] -= 1
                pending.append(pin_net)
    for name, cell in removed:
        lines.append(f"eco_spare {tcl_word(name)}")

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/netlist_patch.py from\n")
        out.write(f"#   {arguments.old}\n#   {arguments.new}\n")
        out.write("\n".join(lines) + "\n")
    with open(arguments.report, "w") as out:
        out.write(f"new registers     {len(new_registers)}\n")
        for name in new_registers:
            out.write(f"  {name}\n")
        out.write(f"changed registers {len(changed_registers)}\n")
        for name in changed_registers:
            out.write(f"  {name}\n")
        out.write(f"new ports         {len(new_ports)}\n")
        for name in new_ports:
            out.write(f"  {name}\n")
        out.write(f"copied gates      {len(copied)}\n")
        for name, cell, source in copied:
            out.write(f"  {name} {cell} from {source}\n")
        out.write(f"tied inputs       {len(ties)}\n")
        out.write(f"refuted matches   {len(refuted)}\n")
        for net, candidate in refuted:
            out.write(f"  {net} is not {candidate}\n")
        out.write(f"gates made spare  {len(removed)}\n")
        for name, cell in removed:
            out.write(f"  {name} {cell}\n")
    print(f"netlist_patch: {len(new_registers)} new and {len(changed_registers)} changed registers, "
          f"{len(new_ports)} new ports, {len(copied)} gates copied, {len(removed)} removed")


if __name__ == "__main__":
    main()
