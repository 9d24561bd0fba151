#!/usr/bin/env python3
# ============================================================================
# register_duty.py : register and clock gate duty from a value dump
# ============================================================================
"""A register is every target of a nonblocking assignment in an always_ff
block of the RTL files, in every instance of its module below the root
scope. Instances are found by matching the dump's scopes with the
instantiations in the RTL. A scope that is neither an instance of an RTL
module nor a generate block of its parent (a macro or a kit cell) is not
searched. An element of an unpacked array is a bank of its own, and so is
the outer element of a packed array whose inner ranges are numbers
([N-1:0][7:0]). A gated clock must be a one-bit net, as the dump has no
separate variable for one bit of a vector.

The duty of a register is the share of the clock's active edges inside the
window after which its value differs from the value before the edge. For a
register of clk, or of a clock gate on clk, that is the share of clk rising
edges. A register of another clock is counted on that clock's own edges.
The duty of a clock gate is the share of its clock's rising edges at which
its enable input is 1 just before the edge.

Exit status 1 when the window is not inside the dumped part of the run,
when the clock has no rising edge in the window, or when a register of the
RTL is missing from the dump.
"""

import argparse
import csv
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

BANDS       = [("<5%", 0.0, 0.05), ("5-20%", 0.05, 0.20), ("20-50%", 0.20, 0.50), (">50%", 0.50, 1.01)]
GATE_MODULE = "mobara_clock_gate"
TIME_UNITS  = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


class DutyError(Exception):
    pass


# ============================================================================
# RTL
# ============================================================================

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def mask_groups(text, opening, closing):
    """Blank the contents of balanced groups, keeping the brackets."""
    out = []
    depth = 0
    for character in text:
        if character == opening:
            depth += 1
            out.append(character if depth == 1 else " ")
        elif character == closing and depth > 0:
            depth -= 1
            out.append(character if depth == 0 else " ")
        else:
            out.append(" " if depth > 0 and character != "\n" else character)
    return "".join(out)


def balanced_end(text, start):
    """Index just past the group that opens at text[start]."""
    opening = text[start]
    closing = {"(": ")", "[": "]"}[opening]
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
    raise DutyError(f"unbalanced {opening} in the RTL")


def block_body(text, start):
    """The statement or begin-end block that starts at text[start:]."""
    match = re.compile(r"\s*").match(text, start)
    position = match.end()
    if not re.match(r"begin\b", text[position:]):
        return text[position:text.index(";", position) + 1]
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", text[position:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return text[position:position + token.end()]
    raise DutyError("unbalanced begin and end in an always_ff block")


class Module:
    def __init__(self, name):
        self.name = name
        self.registers = {}          # name -> (edge, clock name)
        self.element_bits = {}       # packed array -> bits of its outer element
        self.instances = {}          # instance name -> module name
        self.generate_blocks = set()
        self.gated_sources = {}      # gated clock name -> the gate's clock name


def read_rtl(paths):
    modules = {}
    texts = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match.group(1)] = Module(match.group(1))
            texts[match.group(1)] = match.group(2)

    assignment = re.compile(r"(?<![\w.$'])([A-Za-z_]\w*)(?:\s*\[\s*\])*(?:\s*\.\s*\w+(?:\s*\[\s*\])*)*\s*<=(?!=)")
    for name, text in texts.items():
        module = modules[name]

        # Registers and their clocks
        for header in re.finditer(r"\balways_ff\s*@\s*\(", text):
            sensitivity_end = balanced_end(text, header.end() - 1)
            sensitivity = text[header.end():sensitivity_end - 1]
            clock = re.match(r"\s*(posedge|negedge)\s+([A-Za-z_]\w*)", sensitivity)
            if not clock:
                raise DutyError(f"{name}: always_ff without an edge: @({sensitivity.strip()})")
            body = mask_groups(mask_groups(block_body(text, sensitivity_end), "(", ")"), "[", "]")
            # Only the first <= of a statement assigns; a later one compares.
            for statement in body.split(";"):
                target = assignment.search(statement)
                if target:
                    module.registers.setdefault(target.group(1), (clock.group(1), clock.group(2)))

        # Packed arrays with a numeric element, [N-1:0][7:0] and the like
        for declaration in re.finditer(r"\b(?:logic|reg|bit)\s*\[[^\]:]+:\s*0\s*\]\s*((?:\[\s*\d+\s*:\s*\d+\s*\]\s*)+)"
                                       r"([A-Za-z_]\w*)", text):
            bits = 1
            for high, low in re.findall(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration.group(1)):
                bits *= abs(int(high) - int(low)) + 1
            module.element_bits[declaration.group(2)] = bits

        # Gated clocks that are vectors, one bit a gate
        for use in re.finditer(r"\bmobara_clock_gate\s+\w+\s*(?:\[[^\]]*\]\s*)?\(", text):
            ports = text[use.end():balanced_end(text, use.end() - 1)]
            source = re.search(r"\.clk\s*\(\s*([A-Za-z_]\w*)", ports)
            output = re.search(r"\.gated_clk\s*\(\s*([A-Za-z_]\w*)", ports)
            if source and output:
                module.gated_sources[output.group(1)] = source.group(1)

        # Instances and generate blocks
        module.generate_blocks.update(re.findall(r"\bbegin\s*:\s*(\w+)", text))
        for other in modules:
            for use in re.finditer(rf"(?<![\w.]){other}\b\s*", text):
                position = use.end()
                if text.startswith("#", position):
                    opening = text.index("(", position)
                    position = re.compile(r"\s*").match(text, balanced_end(text, opening)).end()
                instance = re.compile(r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\(").match(text, position)
                if instance:
                    module.instances[instance.group(1)] = other
    return modules


# ============================================================================
# VCD
# ============================================================================

class Variable:
    def __init__(self, code, scope, name, width):
        self.code = code
        self.scope = scope
        self.name = name
        self.width = width


class Scope:
    def __init__(self, name, parent):
        self.name = name
        self.parent = parent
        self.children = {}
        self.variables = {}

    def path(self):
        names = []
        scope = self
        while scope is not None and scope.name is not None:
            names.append(scope.name)
            scope = scope.parent
        return ".".join(reversed(names))


def open_text(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_header(stream):
    root = Scope(None, None)
    scope = root
    unit_fs = None
    header = ""
    for line in stream:
        header += line
        if "$enddefinitions" in line:
            break
    else:
        raise DutyError("the dump has no $enddefinitions")

    tokens = header.split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "$timescale":
            text = ""
            index += 1
            while tokens[index] != "$end":
                text += tokens[index]
                index += 1
            match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", text)
            if not match:
                raise DutyError(f"unreadable timescale {text}")
            unit_fs = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif token == "$scope":
            name = tokens[index + 2]
            scope = scope.children.setdefault(name, Scope(name, scope))
            index += 3
        elif token == "$upscope":
            scope = scope.parent
        elif token == "$var":
            width, code, name = int(tokens[index + 2]), tokens[index + 3], tokens[index + 4]
            scope.variables[name] = Variable(code, scope, name, width)
            index += 5
        index += 1
    if unit_fs is None:
        raise DutyError("the dump has no timescale")
    return root, unit_fs


def find_scope(root, path):
    scope = root
    for name in path.split("."):
        if name not in scope.children:
            raise DutyError(f"scope {path} is not in the dump")
        scope = scope.children[name]
    return scope


# ============================================================================
# Registers in the dump
# ============================================================================

class Bank:
    def __init__(self, instance, level, module, name, variable, edge, clock, bits=None, lowest=0):
        self.instance = instance
        self.level = level
        self.module = module
        self.name = name
        self.variable = variable
        self.edge = edge
        self.clock = clock
        self.bits = bits or variable.width
        self.lowest = lowest
        self.changes = 0
        self.edges = 0
        self.domain = ""
        self.gate = ""


class Gate:
    def __init__(self, instance, level, clock, enable, output):
        self.instance = instance
        self.level = level
        self.clock = clock
        self.enable = enable
        self.output = output
        self.open_edges = 0
        self.edges = 0
        self.flops = 0
        self.domain = ""


def lookup(scope, name):
    """A variable of the instance scope, seen from a generate block inside it."""
    while scope is not None:
        if name in scope.variables:
            return scope.variables[name]
        scope = scope.parent if getattr(scope, "generate", False) else None
    return None


def find_clock(scope, module, clock_name, register_name):
    clock = lookup(scope, clock_name)
    if clock is not None:
        return clock

    # An always_ff in a generate loop may load one element of an array that
    # is declared outside the loop. Its clock is then in the loop's block of
    # the same index.
    index = re.search(r"\[\d+\]$", register_name)
    if index:
        for child_name, child in scope.children.items():
            block = child_name[:-len(index.group(0))]
            if child_name.endswith(index.group(0)) and block in module.generate_blocks:
                clock = child.variables.get(clock_name) or clock
    return clock


def collect(scope, module_name, modules, level, partition_module, root_path, banks, gates, missing):
    module = modules[module_name]
    instance = scope.path()[len(root_path):].lstrip(".")
    if module_name == partition_module:
        level = instance

    if module_name == GATE_MODULE:
        parts = [scope.variables.get(port) for port in ("clk", "enable", "gated_clk")]
        if None in parts:
            raise DutyError(f"clock gate {instance} lacks clk, enable or gated_clk in the dump")
        gates.append(Gate(instance, level, *parts))

    # Own scope and its generate blocks
    found = set()
    children = set()
    pending = [(scope, "")]
    while pending:
        current, prefix = pending.pop()
        for name, variable in current.variables.items():
            base = re.sub(r"(\[\d+\])+$", "", name)
            if base in module.registers:
                edge, clock_name = module.registers[base]
                clock = find_clock(current, module, clock_name, name)
                # A bit of a vector of gated clocks is counted on the gate's
                # own clock: the bank changes only on edges that it passes.
                if (clock is None or clock.width != 1) and clock_name in module.gated_sources:
                    clock = find_clock(current, module, module.gated_sources[clock_name], name)
                if clock is None or clock.width != 1:
                    raise DutyError(f"{instance}: clock {clock_name} of {name} is not a one-bit net of the dump")
                element = module.element_bits.get(base, variable.width)
                if variable.width % element or element == variable.width:
                    banks.append(Bank(instance, level, module_name, prefix + name, variable, edge, clock))
                else:
                    for index in range(variable.width // element):
                        banks.append(Bank(instance, level, module_name, f"{prefix}{name}[{index}]", variable,
                                          edge, clock, element, index * element))
                found.add(base)
        for child_name, child in current.children.items():
            base = re.sub(r"\[\d+\]$", "", child_name)
            children.add(base)
            if module.instances.get(base) in modules:
                collect(child, module.instances[base], modules, level, partition_module, root_path,
                        banks, gates, missing)
            elif base in module.generate_blocks:
                child.generate = True
                pending.append((child, prefix + child_name + "."))
    for name in sorted(set(module.registers) - found):
        missing.append(f"{instance or '(root)'}.{name}")
    for name, child_module in sorted(module.instances.items()):
        if name not in children and measured(child_module, modules):
            missing.append(f"{instance or '(root)'}.{name} (whole instance)")


def measured(module_name, modules):
    """Whether an instance of the module holds a register or a clock gate."""
    module = modules.get(module_name)
    if module is None:
        return False
    return (module_name == GATE_MODULE or bool(module.registers)
            or any(measured(child, modules) for child in module.instances.values()))


# ============================================================================
# Value changes
# ============================================================================

def extend(value, width):
    """A vector value at its full width, as the dump leaves out leading bits."""
    if len(value) >= width:
        return value
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


def measure(stream, unit_fs, from_fs, to_fs, banks, gates, reference):
    clocks = {bank.clock.code for bank in banks} | {gate.clock.code for gate in gates} | {reference.code}
    register_codes = defaultdict(list)
    for bank in banks:
        register_codes[bank.variable.code].append(bank)
    enables = defaultdict(list)
    for gate in gates:
        enables[gate.clock.code].append(gate)
    watched = clocks | set(register_codes) | {gate.enable.code for gate in gates}

    state = {}
    pending = {}
    edge_times = {code: {"posedge": [], "negedge": []} for code in clocks}
    dumping = False
    dumped = []                  # [start, end] of each dumped stretch
    time = None
    section = None

    def close_step(step):
        if step is None or not (from_fs <= step * unit_fs <= to_fs) or not dumping:
            state.update(pending)
            pending.clear()
            return
        active = {}
        for code in clocks:
            if code in pending:
                before, after = state.get(code, "x"), pending[code]
                if before == "0" and after == "1":
                    active[code] = "posedge"
                elif before == "1" and after == "0":
                    active[code] = "negedge"
        for code, edge in active.items():
            edge_times[code][edge].append(step)
            if edge == "posedge":
                for gate in enables.get(code, ()):
                    gate.open_edges += state.get(gate.enable.code) == "1"
        for code, value in pending.items():
            before = state.get(code)
            if code in register_codes and value != before:
                for bank in register_codes[code]:
                    if active.get(bank.clock.code) != bank.edge:
                        continue
                    if bank.bits == bank.variable.width or before is None:
                        bank.changes += 1
                    else:
                        width = bank.variable.width
                        end = width - bank.lowest
                        after_bits = extend(value, width)[end - bank.bits:end]
                        before_bits = extend(before, width)[end - bank.bits:end]
                        bank.changes += after_bits != before_bits
        state.update(pending)
        pending.clear()

    for line in stream:
        head = line[:1]
        if head == "#":
            step = int(line[1:])
            close_step(time)
            time = step
            if dumping:
                dumped[-1][1] = time
            continue
        if head == "$":
            word = line.split()[0]
            if word in ("$dumpvars", "$dumpon", "$dumpall"):
                section = "values"
                if not dumping:
                    dumping = True
                    dumped.append([time or 0, time or 0])
            elif word == "$dumpoff":
                section = "off"
                close_step(time)
                time = None
                dumping = False
            elif word == "$end":
                section = None
            continue
        if section == "off" or not line.strip():
            continue
        if head in "bBrR":
            value, code = line[1:].split()
        else:
            value, code = line[0], line[1:].strip()
        if code not in watched:
            continue
        if section == "values":
            state[code] = value
        else:
            pending[code] = value
    close_step(time)

    if not any(start * unit_fs <= from_fs and to_fs <= end * unit_fs for start, end in dumped):
        stretches = ", ".join(f"{start * unit_fs / 1e6:.0f} to {end * unit_fs / 1e6:.0f} ns" for start, end in dumped)
        raise DutyError(f"the window is not inside the dumped run (dumped: {stretches or 'nothing'})")
    return edge_times


# ============================================================================
# Report
# ============================================================================

def band_of(duty):
    for name, low, high in BANDS:
        if low <= duty < high:
            return name
    return BANDS[-1][0]


def clock_names(root, reference):
    names = {}
    pending = [root]
    while pending:
        scope = pending.pop()
        for variable in scope.variables.values():
            path = variable.scope.path()
            full = f"{path}.{variable.name}" if path else variable.name
            if variable.code not in names or len(full) < len(names[variable.code]):
                names[variable.code] = full
        pending.extend(scope.children.values())
    names[reference.code] = reference.scope.path() + "." + reference.name
    return names


def assign_domains(banks, gates, edge_times, reference, names, root_path):
    reference_edges = edge_times[reference.code]["posedge"]
    reference_set = set(reference_edges)
    gate_of = {gate.output.code: gate for gate in gates}

    # A gated clock is counted on the edges of the clock in front of its gate.
    def source_of(code):
        seen = set()
        while code in gate_of and code not in seen:
            seen.add(code)
            code = gate_of[code].clock.code
        return code

    def domain_of(code, edge):
        times = edge_times[code][edge]
        if edge == "posedge" and (code == reference.code or (times and set(times) <= reference_set)):
            return reference.name, len(reference_edges)
        name = names.get(code, "?")[len(root_path):].lstrip(".")
        return name + (" (falling)" if edge == "negedge" else ""), len(times)

    for bank in banks:
        code = bank.clock.code
        if code in gate_of:
            gate_of[code].flops += bank.bits
            bank.gate = gate_of[code].instance
        bank.domain, bank.edges = domain_of(source_of(code), bank.edge)
    for gate in gates:
        gate.domain, gate.edges = domain_of(source_of(gate.clock.code), "posedge")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def duty(count, edges):
    return count / edges if edges else 0.0


def write_reports(banks, gates, levels, from_ns, to_ns, edges, table_path, csv_path):
    lines = [f"Register duty over {edges} rising edges of the clock from {from_ns:g} ns to {to_ns:g} ns", ""]

    # Band totals
    lines.append("Flip-flop bits by duty band")
    header = f"{'level':<12}" + "".join(f"{name:>10}" for name, _, _ in BANDS) + f"{'total':>10}{'banks':>8}"
    lines += [header, "-" * len(header)]
    for level in levels:
        totals = defaultdict(int)
        members = [bank for bank in banks if bank.level == level]
        for bank in members:
            totals[band_of(duty(bank.changes, bank.edges))] += bank.bits
        lines.append(f"{level:<12}" + "".join(f"{totals[name]:>10}" for name, _, _ in BANDS)
                     + f"{sum(totals.values()):>10}{len(members):>8}")
    lines.append("")

    # Clock gates
    lines.append("Clock gates")
    if gates:
        width = max(len(gate.instance) for gate in gates)
        header = f"{'gate':<{width}}  {'clock':<10}{'edges':>8}{'enabled':>9}{'duty':>8}{'flops':>7}"
        lines += [header, "-" * len(header)]
        for gate in sorted(gates, key=lambda gate: natural(gate.instance)):
            lines.append(f"{gate.instance:<{width}}  {gate.domain:<10}{gate.edges:>8}{gate.open_edges:>9}"
                         f"{100 * duty(gate.open_edges, gate.edges):>7.2f}%{gate.flops:>7}")
    else:
        lines.append("(none in the design)")
    lines.append("")

    # Banks
    lines.append("Registers, by level and bit count")
    rows = sorted(banks, key=lambda bank: (levels.index(bank.level), -bank.bits, natural(bank.instance),
                                           natural(bank.name)))
    width = max(len(f"{bank.instance}.{bank.name}") for bank in banks)
    domain_width = max(len(bank.domain) for bank in banks)
    gate_width = max([len(bank.gate) for bank in banks] + [4])
    header = (f"{'bank':<{width}}  {'level':<10}{'bits':>6}  {'clock':<{domain_width}}{'edges':>8}"
              f"{'changes':>9}{'duty':>8}  gate")
    lines += [header, "-" * len(header)]
    for bank in rows:
        lines.append(f"{bank.instance + '.' + bank.name:<{width}}  {bank.level:<10}{bank.bits:>6}  "
                     f"{bank.domain:<{domain_width}}{bank.edges:>8}{bank.changes:>9}"
                     f"{100 * duty(bank.changes, bank.edges):>7.2f}%  {bank.gate or '-':<{gate_width}}".rstrip())
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if table_path:
        Path(table_path).write_text(text)

    if csv_path:
        with open(csv_path, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["kind", "level", "instance", "register", "module", "bits", "clock", "edges",
                             "changes", "duty", "gate"])
            for bank in rows:
                writer.writerow(["register", bank.level, bank.instance, bank.name, bank.module,
                                 bank.bits, bank.domain, bank.edges, bank.changes,
                                 f"{duty(bank.changes, bank.edges):.4f}", bank.gate])
            for gate in sorted(gates, key=lambda gate: natural(gate.instance)):
                writer.writerow(["gate", gate.level, gate.instance, "enable", GATE_MODULE, gate.flops,
                                 gate.domain, gate.edges, gate.open_edges,
                                 f"{duty(gate.open_edges, gate.edges):.4f}", ""])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Register and clock gate duty in a window of a value dump.",
                                     epilog=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--root", required=True, help="scope of the root instance in the dump")
    parser.add_argument("--root-module", required=True)
    parser.add_argument("--clock", required=True, help="clock variable in the root scope")
    parser.add_argument("--partition-module", help="each instance of it is a level of its own")
    parser.add_argument("--table")
    parser.add_argument("--csv")
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    try:
        if options.to_ns <= options.from_ns:
            raise DutyError("the window ends before it starts")
        modules = read_rtl(options.rtl)
        if options.root_module not in modules:
            raise DutyError(f"module {options.root_module} is not in the RTL")

        with open_text(options.vcd) as stream:
            tree, unit_fs = read_header(stream)
            root = find_scope(tree, options.root)
            reference = root.variables.get(options.clock)
            if reference is None:
                raise DutyError(f"clock {options.clock} is not in scope {options.root}")

            banks, gates, missing = [], [], []
            collect(root, options.root_module, modules, "top", options.partition_module, root.path(),
                    banks, gates, missing)
            if missing:
                raise DutyError("registers of the RTL missing from the dump: " + ", ".join(missing))
            if not banks:
                raise DutyError("no register found below the root scope")

            edge_times = measure(stream, unit_fs, options.from_ns * 1e6, options.to_ns * 1e6,
                                 banks, gates, reference)

        edges = len(edge_times[reference.code]["posedge"])
        if edges == 0:
            raise DutyError(f"{options.clock} has no rising edge in the window")

        assign_domains(banks, gates, edge_times, reference, clock_names(root, reference), root.path())
        levels = ["top"] + sorted({bank.level for bank in banks} - {"top"})
        write_reports(banks, gates, levels, options.from_ns, options.to_ns, edges, options.table, options.csv)
    except (DutyError, OSError) as error:
        print(f"register_duty: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
