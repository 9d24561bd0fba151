#!/usr/bin/env python3
# ============================================================================
# pad_list.py : pad list of the routed chip, and its check
# ============================================================================
"""Usage:
  pad_list.py list  --def CHIP.def --lef L.lef... --rst OUT.rst [--csv OUT.csv]
  pad_list.py check --list PADS.csv --spec PLAN.rst --interface INTERFACE.rst

list writes every pad of the routed chip with its side, position, cell,
signal, direction, supply domain and bond pad centre. check holds such a list
to the pin table of the specification and the port table of the interface.
Exit status 0 when the list is written or agrees, 1 when it disagrees, 2 when
an input is missing or unreadable.
"""

import argparse
import csv
import io
import re
import sys
from pathlib import Path

SIDES          = ["west", "north", "east", "south"]
PADS_PER_SIDE  = 18
SIGNAL_PADS    = 48
SUPPLY_PADS    = {"vdd": 8, "vss": 8, "iovdd": 4, "iovss": 4}
INPUT_CELL     = "sg13g2_IOPadIn"
OUTPUT_CELL    = "sg13g2_IOPadOut30mA"
SUPPLY_CELLS   = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss",
                  "iovdd": "sg13g2_IOPadIOVdd", "iovss": "sg13g2_IOPadIOVss"}
RING_DOMAINS   = {"VDD": "core", "VSS": "core", "IOVDD": "I/O", "IOVSS": "I/O"}
COLUMNS        = ["side", "position", "instance", "cell", "signal", "direction", "domain",
                  "x_um", "y_um"]
SUPPLY_NAME    = re.compile(r"^(vdd|vss|iovdd|iovss)_(\d+)$")


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# ============================================================================
# Layout
# ============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.supply_pins = set()
        self.signal_pins = set()


def read_lefs(paths):
    macros = {}
    for path in paths:
        macro, pin = None, None
        for line in read_text(path).splitlines():
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro, pin = Macro(words[1]), None
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro.name:
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:])
            elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                macro.size = (float(words[1]), float(words[3]))
            elif words[0] == "USE" and pin is not None:
                (macro.supply_pins if words[1] in ("POWER", "GROUND") else macro.signal_pins).add(pin)
    return macros


def section(text, keyword):
    match = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END {keyword}", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF has no {keyword} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def connections(item):
    head = item.split("+")[0]
    return [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


class Layout:
    def __init__(self, path, macros):
        text = read_text(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise InputError(f"{path}: no UNITS or DIEAREA")
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]

        # pad cells and bond pads
        self.pads = {}
        self.bond_pads = {}
        for item in section(text, "COMPONENTS"):
            words = item.split()
            name, master = words[1].replace("\\", ""), words[2]
            kind = macros[master].kind if master in macros else ""
            if not (kind.startswith("PAD") and kind != "PAD SPACER") and kind != "COVER":
                continue
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
            if not place:
                raise InputError(f"{path}: {name} is not placed")
            if macros[master].size is None:
                raise InputError(f"no SIZE of {master} in the LEFs")
            width, height = macros[master].size
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(place.group(2)) / self.scale, int(place.group(3)) / self.scale
            box = (x, y, x + width, y + height)
            (self.pads if kind.startswith("PAD") else self.bond_pads)[name] = (master, box)

        # port directions and places
        self.ports = {}
        for item in section(text, "PINS"):
            words = item.split()
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
            place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            self.ports[words[1].replace("\\", "")] = (
                direction.group(1).lower() if direction else None,
                (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale) if place else None)

        # nets on pad pins, signal and supply
        names = set(self.pads) | set(self.bond_pads)
        self.pin_nets = {}
        self.wildcard_nets = {}
        self.net_use = {}
        for keyword in ("SPECIALNETS", "NETS"):
            for item in section(text, keyword):
                net = item.split()[1].replace("\\", "")
                use = re.search(r"\+\s*USE\s+(\w+)", item)
                self.net_use[net] = use.group(1).lower() if use else "signal"
                for inst, pin in connections(item):
                    if inst == "*":
                        self.wildcard_nets[pin] = net
                    elif inst in names:
                        self.pin_nets[(inst, pin)] = net

    def net_of(self, inst, pin):
        return self.pin_nets.get((inst, pin)) or self.wildcard_nets.get(pin)


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def side_of(point, die):
    distances = {"west": point[0] - die[0], "east": die[2] - point[0],
                 "south": point[1] - die[1], "north": die[3] - point[1]}
    return min(distances, key=distances.get)


def bond_pad_of(layout, pad_box, side):
    """The bond pad outside the pad cell, on the die edge side of it."""
    found = []
    for name, (master, box) in layout.bond_pads.items():
        x, y = centre(box)
        if side in ("west", "east"):
            beside = pad_box[1] <= y <= pad_box[3]
            outside = box[2] <= pad_box[0] + 1e-3 if side == "west" else box[0] >= pad_box[2] - 1e-3
        else:
            beside = pad_box[0] <= x <= pad_box[2]
            outside = box[3] <= pad_box[1] + 1e-3 if side == "south" else box[1] >= pad_box[3] - 1e-3
        if beside and outside:
            found.append(name)
    return found


def pad_rows(layout, macros):
    rows = []
    claimed = {}
    for name, (master, box) in sorted(layout.pads.items()):
        macro = macros[master]
        side = side_of(centre(box), layout.die)
        bonds = bond_pad_of(layout, box, side)
        if len(bonds) != 1:
            raise InputError(f"{name}: {len(bonds)} bond pads outside the cell")
        bond = bonds[0]
        if bond in claimed:
            raise InputError(f"{bond} lies outside both {claimed[bond]} and {name}")
        claimed[bond] = name
        x, y = centre(layout.bond_pads[bond][1])

        # signal and direction
        if macro.kind == "PAD POWER":
            signal = layout.net_of(bond, "pad")
            if signal is None or signal not in RING_DOMAINS:
                raise InputError(f"{name}: its bond pad {bond} joins no supply ring ({signal})")
            direction = layout.net_use[signal]
            domain = RING_DOMAINS[signal]
        else:
            signal = layout.net_of(name, "pad")
            if signal is None or layout.net_of(bond, "pad") != signal:
                raise InputError(f"{name}: pad pin and bond pad {bond} are not on one net")
            direction = layout.ports.get(signal, (None, None))[0]
            expected = {"PAD INPUT": "input", "PAD OUTPUT": "output", "PAD INOUT": "inout"}.get(macro.kind)
            if direction != expected:
                raise InputError(f"{name}: port {signal} is {direction}, its cell {master} is {expected}")
            port_place = layout.ports[signal][1]
            if port_place is None or abs(port_place[0] - x) > 1e-3 or abs(port_place[1] - y) > 1e-3:
                raise InputError(f"{name}: port {signal} at {port_place} is not on its bond pad's centre")
            rings = {layout.net_of(name, pin) for pin in macro.supply_pins}
            if None in rings or not rings <= set(RING_DOMAINS):
                raise InputError(f"{name}: a supply pin of {master} joins no ring")
            domain = ", ".join(sorted({RING_DOMAINS[ring] for ring in rings}))

        along = y if side in ("west", "east") else x
        rows.append({"side": side, "along": along, "instance": name, "cell": master,
                     "signal": signal, "direction": direction, "domain": domain,
                     "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "bond": layout.bond_pads[bond][0]})

    # positions along each side, from the south or west end
    for side in SIDES:
        on_side = sorted((row for row in rows if row["side"] == side), key=lambda row: row["along"])
        for position, row in enumerate(on_side, 1):
            row["position"] = position
    rows.sort(key=lambda row: (SIDES.index(row["side"]), row["position"]))
    return rows


# ============================================================================
# Outputs
# ============================================================================

def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def write_rst(path, rows, layout, macros, source):
    bond_cells = sorted({row["bond"] for row in rows})
    bond_sizes = ", ".join(f"{name} ({macros[name].size[0]:.1f} by {macros[name].size[1]:.1f} um)"
                           for name in bond_cells)
    width, height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]

    kinds = {}
    for row in rows:
        key = (row["cell"], row["direction"], row["domain"])
        kinds[key] = kinds.get(key, 0) + 1

    title = "Mobara-CLS Pad List"
    text = [
        "=" * len(title), title, "=" * len(title), "",
        f"This list is generated by scripts/pad_list.py from the routed chip ({source})",
        "and must not be edited by hand.", "",
        "1 Pad ring", "==========", "",
        f"The die is {width:.1f} by {height:.1f} um with its origin at the southwest corner, and",
        f"carries {len(rows)} pads. Every bond pad is a {bond_sizes} cell, and its centre",
        "is given in die coordinates. A supply pad feeds one ring, the core ring (VDD, VSS)",
        "or the I/O ring (IOVDD, IOVSS). A signal pad joins both rings.", "",
        "The pads are counted by cell below.", "",
        rst_table(["Cell", "Direction", "Domain", "Pads"],
                  [[cell, direction, domain, count] for (cell, direction, domain), count in sorted(kinds.items())]),
        "",
        "2 Pad order", "===========", "",
        "The pads are listed below side by side. Position 1 is at the south end of the",
        "west and east sides and at the west end of the north and south sides.", "",
        rst_table(["Side", "Pos", "Instance", "Cell", "Signal", "Dir", "Domain", "x (um)", "y (um)"],
                  [[row[column] for column in COLUMNS] for row in rows]),
        "",
    ]
    Path(path).write_text("\n".join(text))


def write_csv(path, rows, source):
    buffer = io.StringIO()
    buffer.write(f"# Generated by scripts/pad_list.py from the routed chip ({source}). Do not edit by hand.\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(COLUMNS)
    for row in rows:
        writer.writerow([row[column] for column in COLUMNS])
    Path(path).write_text(buffer.getvalue())


def make_list(arguments):
    macros = read_lefs(arguments.lef)
    layout = Layout(arguments.def_file, macros)
    rows = pad_rows(layout, macros)
    for side in SIDES:
        count = sum(1 for row in rows if row["side"] == side)
        if count != PADS_PER_SIDE:
            print(f"note: {count} pads on the {side} side")
    source = Path(arguments.def_file).name
    write_rst(arguments.rst, rows, layout, macros, source)
    if arguments.csv:
        write_csv(arguments.csv, rows, source)
    print(f"pad list: {len(rows)} pads written to {arguments.rst}")
    return 0


# ============================================================================
# Check against the specification
# ============================================================================

def read_list(path):
    lines = [line for line in read_text(path).splitlines() if line and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or set(COLUMNS) - set(rows[0]):
        raise InputError(f"{path}: no pad rows with the columns {', '.join(COLUMNS)}")
    for row in rows:
        row["position"] = int(row["position"])
    return rows


def simple_tables(text):
    """Every simple RST table as its header words and rows of words."""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if re.match(r"^=+(\s+=+)+\s*$", lines[index]):
            end = index + 2
            while end < len(lines) and not re.match(r"^=+(\s+=+)+\s*$", lines[end]):
                end += 1
            closing = end + 1
            while closing < len(lines) and not re.match(r"^=+(\s+=+)+\s*$", lines[closing]):
                closing += 1
            if closing < len(lines):
                header = lines[index + 1].split()
                body = [line for line in lines[end + 1:closing]]
                tables.append((header, body, lines[index]))
            index = closing + 1
        else:
            index += 1
    return tables


def column_spans(rule):
    return [(match.start(), match.end()) for match in re.finditer(r"=+", rule)]


def spec_order(path):
    """(side, position) to pad instance, from the specification's pin table."""
    for header, body, rule in simple_tables(read_text(path)):
        if header[:1] != ["Position"] or sorted(word.lower() for word in header[1:]) != sorted(SIDES):
            continue
        sides = [word.lower() for word in header[1:]]
        order = {}
        for line in body:
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or not words[0].isdigit():
                raise InputError(f"{path}: unreadable row of the pin table: {line.strip()}")
            for side, entry in zip(sides, words[1:]):
                order[(side, int(words[0]))] = entry
        return order
    raise InputError(f"{path}: no pin table with the columns Position, West, North, East, South")


def spec_instance(entry):
    if SUPPLY_NAME.match(entry):
        return f"u_pad_{entry}"
    bit = re.match(r"^(\w+)\[(\d+)\]$", entry)
    return f"u_pad_{bit.group(1)}_{bit.group(2)}" if bit else f"u_pad_{entry}"


def interface_ports(path):
    """Port bit to direction, from the interface's port table."""
    for header, body, rule in simple_tables(read_text(path)):
        if header[:3] != ["Port", "Dir", "Width"]:
            continue
        spans = column_spans(rule)
        ports = {}
        for line in body:
            cells = [line[start:spans[number + 1][0] if number + 1 < len(spans) else len(line)].strip()
                     for number, (start, _) in enumerate(spans)]
            if not cells[0]:
                continue
            name, direction, width = cells[0], cells[1], cells[2]
            if direction not in ("in", "out") or not width.isdigit():
                raise InputError(f"{path}: unreadable port row: {line.strip()}")
            direction = {"in": "input", "out": "output"}[direction]
            if int(width) == 1:
                ports[name] = direction
            else:
                for bit in range(int(width)):
                    ports[f"{name}[{bit}]"] = direction
        return ports
    raise InputError(f"{path}: no port table with the columns Port, Dir, Width")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, problems, detail):
        print(f"{'FAIL' if problems else 'PASS'}  {name:<20} {detail}")
        for problem in problems:
            print(f"      {problem}")
        if problems:
            self.failures += 1


def check_list(arguments):
    rows = read_list(arguments.list)
    order = spec_order(arguments.spec)
    ports = interface_ports(arguments.interface)
    report = Report()
    layout_at = {(row["side"], row["position"]): row for row in rows}

    # count and sides
    problems = []
    if len(rows) != len(SIDES) * PADS_PER_SIDE:
        problems.append(f"{len(rows)} pads in the list")
    for side in SIDES:
        count = sum(1 for row in rows if row["side"] == side)
        if count != PADS_PER_SIDE:
            problems.append(f"{count} pads on the {side} side")
    if len(order) != len(SIDES) * PADS_PER_SIDE:
        problems.append(f"{len(order)} places in the specification's pin table")
    report.check("pad count", problems, f"{len(rows)} pads, {PADS_PER_SIDE} a side")

    # order against the pin table
    problems = []
    for (side, position), entry in sorted(order.items(), key=lambda item: (SIDES.index(item[0][0]), item[0][1])):
        row = layout_at.get((side, position))
        wanted = spec_instance(entry)
        if row is None:
            problems.append(f"{side} {position}: specified {entry}, no pad in the layout")
        elif row["instance"] != wanted:
            problems.append(f"{side} {position}: specified {entry} ({wanted}), layout {row['instance']}")
    report.check("pad order", problems, f"{len(order)} places of the pin table")

    specified_sides = {spec_instance(entry): side for (side, _), entry in order.items()}
    problems = [f"{row['instance']}: specified on the {specified_sides[row['instance']]} side, "
                f"layout on the {row['side']} side"
                for row in rows
                if row["instance"] in specified_sides and specified_sides[row["instance"]] != row["side"]]
    report.check("pad sides", problems, "side of every pad")

    # signal pads against the port table
    problems = []
    signal_rows = {row["signal"]: row for row in rows if row["direction"] in ("input", "output", "inout")}
    for port, direction in sorted(ports.items()):
        row = signal_rows.get(port)
        if row is None:
            problems.append(f"{port}: no pad")
            continue
        if row["direction"] != direction:
            problems.append(f"{port}: {row['direction']} pad, {direction} port")
        wanted = spec_instance(port)
        if row["instance"] != wanted:
            problems.append(f"{port}: pad {row['instance']}, named {wanted} by the convention")
        cell = INPUT_CELL if direction == "input" else OUTPUT_CELL
        if row["cell"] != cell:
            problems.append(f"{port}: cell {row['cell']}, specified {cell}")
    for signal in sorted(set(signal_rows) - set(ports)):
        problems.append(f"{signal}: pad with no port in the interface")
    if len(ports) != SIGNAL_PADS:
        problems.append(f"{len(ports)} port bits in the interface, {SIGNAL_PADS} signal pads specified")
    report.check("signal pads", problems, f"{len(ports)} port bits of the interface")

    # supply pads
    problems = []
    for kind, count in SUPPLY_PADS.items():
        supply_rows = [row for row in rows if re.match(rf"^u_pad_{kind}_\d+$", row["instance"])]
        if len(supply_rows) != count:
            problems.append(f"{len(supply_rows)} {kind} pads, {count} specified")
        for row in supply_rows:
            if row["cell"] != SUPPLY_CELLS[kind] or row["signal"] != kind.upper():
                problems.append(f"{row['instance']}: cell {row['cell']} on {row['signal']}, "
                                f"specified {SUPPLY_CELLS[kind]} on {kind.upper()}")
    report.check("supply pads", problems, ", ".join(f"{count} {kind}" for kind, count in SUPPLY_PADS.items()))

    print(f"pad list check: {'FAIL' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Pad list of the routed chip, and its check")
    modes = parser.add_subparsers(dest="mode", required=True)
    listing = modes.add_parser("list")
    listing.add_argument("--def", dest="def_file", required=True)
    listing.add_argument("--lef", action="append", required=True)
    listing.add_argument("--rst", required=True)
    listing.add_argument("--csv")
    checking = modes.add_parser("check")
    checking.add_argument("--list", required=True)
    checking.add_argument("--spec", required=True)
    checking.add_argument("--interface", required=True)
    arguments = parser.parse_args()
    try:
        return make_list(arguments) if arguments.mode == "list" else check_list(arguments)
    except (InputError, KeyError, ValueError) as error:
        print(f"pad list: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
