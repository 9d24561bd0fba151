#!/usr/bin/env python3
# ============================================================================
# check_capture.py : SRAM read data drives its capture flip-flop alone
# ============================================================================
"""Usage:
  check_capture.py --netlist SLICE.v --liberty CELLS.lib
  check_capture.py --def SLICE.def --liberty CELLS.lib

Exit status 0 when every read data pin passes, 1 when one fails, 2 when an input is missing or unreadable.
"""

import argparse
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------- macros
# Read data pins that must each drive one flip-flop, and pins that must drive nothing
CAPTURED_PINS = {
    "RM_IHPSG13_1P_256x64_c2_bm_bist": ("A_DOUT", 64),
    "RM_IHPSG13_2P_256x32_c2_bm_bist": ("A_DOUT", 32),
}
UNUSED_PINS = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": ("B_DOUT", 32),
}


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# ============================================================================
# Liberty
# ============================================================================

def read_flip_flops(paths):
    """Map each flip-flop cell to the set of its functional data pins."""
    flops = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
        if not starts:
            raise InputError(f"{path}: no cell in the Liberty file")
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]

            # The scan view of a cell repeats its pins, so it is cut off first.
            test_view = re.search(r"^\s*test_cell\s*\(", body, re.M)
            if test_view:
                body = body[:test_view.start()]
            state = re.search(r'^\s*ff\s*\([^)]*\)\s*\{[^}]*next_state\s*:\s*"([^"]+)"', body, re.M)
            if not state:
                continue

            data_pins = set(re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?nextstate_type\s*:\s*data\s*;", body))
            if not data_pins:
                data_pins = set(re.findall(r"[A-Za-z_]\w*", state.group(1)))
            flops[name] = data_pins
    if not flops:
        raise InputError("the Liberty files hold no flip-flop")
    return flops


# ============================================================================
# Readers
# ============================================================================

class Design:
    """Instances with their masters, and nets as lists of (instance, pin) or ("PIN", port)."""

    def __init__(self):
        self.masters = {}
        self.nets = {}
        self.pin_nets = {}

    def connect(self, net, inst, pin):
        self.nets.setdefault(net, []).append((inst, pin))
        self.pin_nets[(inst, pin)] = net


def clean_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_def(path):
    text = read_text(path)
    design = Design()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise InputError(f"{path}: no COMPONENTS or NETS section")
    for item in components.group(1).split(";"):
        words = item.split()
        if len(words) >= 3 and words[0] == "-":
            design.masters[clean_name(words[1])] = words[2]
    for item in nets.group(1).split(";"):
        words = item.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = clean_name(words[1])
        design.nets.setdefault(net, [])
        head = item.split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            design.connect(net, clean_name(inst), pin)
    return design


def split_top(text, separator):
    """Split at separators outside parentheses and braces."""
    parts, depth, current = [], 0, []
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


def tokens(text):
    """Escaped identifiers end at white space, so they are read before plain words."""
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdo][0-9a-fA-FxXzZ_]+", text)


def expand(expression, vectors):
    """Bits of a connection, most significant first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression.strip()[1:-1], ","):
            bits += expand(part, vectors)
        return bits
    name = clean_name(expression)
    if re.match(r"\d+'", name):
        width = int(name.split("'")[0])
        return [f"const:{name}"] * width
    if re.match(r"^[A-Za-z_][\w$]*$", name) and name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [re.sub(r"\s+", "", name)]


def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+).*?^\s*endmodule", text, re.S | re.M)
    if len(modules) != 1:
        raise InputError(f"{path}: expected one flat module, found {len(modules)}")
    body = re.search(r"^\s*module\s+\S+\s*\(.*?\)\s*;(.*?)^\s*endmodule", text, re.S | re.M).group(1)

    design = Design()
    vectors = {}
    statements = [statement.strip() for statement in split_top(body, ";") if statement.strip()]

    # declarations first, so that whole-vector connections can be expanded
    for statement in statements:
        declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
        if not declaration:
            continue
        kind, high, low, names = declaration.groups()
        for name in split_top(names, ","):
            name = clean_name(name)
            if high is not None:
                vectors[name] = (int(high), int(low))
            if kind != "wire":
                bits = expand(name, vectors)
                for bit in bits:
                    design.connect(bit, "PIN", bit)

    for statement in statements:
        if re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        # An assignment joins two nets, so each side counts as a load of the other.
        assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assignment:
            left = expand(assignment.group(1), vectors)
            right = expand(assignment.group(2), vectors)
            for target, source in zip(left, right):
                name = f"assign_{len(design.masters)}"
                design.masters[name] = "assign"
                design.connect(target, name, "Y")
                design.connect(source, name, "A")
            continue
        instance = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise InputError(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, connections = instance.groups()
        name = clean_name(name)
        design.masters[name] = master
        for connection in split_top(connections, ","):
            pin = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
            if not pin:
                continue
            bits = expand(pin.group(2), vectors)
            if len(bits) == 1:
                design.connect(bits[0], name, pin.group(1))
            else:
                for index, bit in enumerate(bits):
                    design.connect(bit, name, f"{pin.group(1)}[{len(bits) - 1 - index}]")
    return design


# ============================================================================
# Check
# ============================================================================

def check(design, flops):
    failures = 0
    found = {master: 0 for master in CAPTURED_PINS}
    for inst, master in sorted(design.masters.items()):
        if master not in CAPTURED_PINS:
            continue
        found[master] += 1

        # read data pins
        pin, width = CAPTURED_PINS[master]
        passed = 0
        for bit in range(width):
            net = design.pin_nets.get((inst, f"{pin}[{bit}]"))
            loads = [load for load in design.nets.get(net, []) if load != (inst, f"{pin}[{bit}]")]
            if net is None:
                problem = "is unconnected"
            elif len(loads) != 1:
                problem = f"drives {len(loads)} loads: " + ", ".join(f"{i}/{p}" for i, p in loads)
            elif loads[0][0] == "PIN":
                problem = f"drives the port {loads[0][1]}"
            elif design.masters.get(loads[0][0]) not in flops:
                problem = f"drives {loads[0][0]}/{loads[0][1]} of {design.masters.get(loads[0][0])}, not a flip-flop"
            elif loads[0][1] not in flops[design.masters[loads[0][0]]]:
                problem = f"drives pin {loads[0][1]} of the flip-flop {loads[0][0]}, not its data pin"
            else:
                passed += 1
                continue
            failures += 1
            print(f"FAIL  {inst}/{pin}[{bit}] (net {net}) {problem}")
        print(f"{'PASS' if passed == width else 'FAIL'}  {inst} {pin}: {passed} of {width} pins "
              f"drive the data pin of one flip-flop alone")

        # pins that must drive nothing
        if master in UNUSED_PINS:
            pin, width = UNUSED_PINS[master]
            free = 0
            for bit in range(width):
                net = design.pin_nets.get((inst, f"{pin}[{bit}]"))
                loads = [load for load in design.nets.get(net, []) if load != (inst, f"{pin}[{bit}]")]
                if loads:
                    failures += 1
                    print(f"FAIL  {inst}/{pin}[{bit}] (net {net}) drives "
                          + ", ".join(f"{i}/{p}" for i, p in loads))
                else:
                    free += 1
            print(f"{'PASS' if free == width else 'FAIL'}  {inst} {pin}: {free} of {width} pins unconnected")

    for master, count in found.items():
        if count == 0:
            failures += 1
            print(f"FAIL  no instance of {master}")
    return failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawTextHelpFormatter)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--def", dest="def_file")
    parser.add_argument("--liberty", action="append", required=True)
    arguments = parser.parse_args()

    try:
        flops = read_flip_flops(arguments.liberty)
        design = read_netlist(arguments.netlist) if arguments.netlist else read_def(arguments.def_file)
    except InputError as error:
        print(f"ERROR {error}")
        return 2
    failures = check(design, flops)
    print(f"{'CAPTURE PASS' if failures == 0 else 'CAPTURE FAIL'} ({failures} failed)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
