#!/usr/bin/env python3
# ============================================================================
# check_em.py : supply currents against the DC electromigration limits
# ============================================================================
"""Usage:
  check_em.py --ir IR_DIR --def DESIGN.def --tech-lef TECH.lef [--lef MACRO.lef ...] [--nets VDD VSS]

IR_DIR holds NET.current.csv of each supply net, as the static IR analysis
writes them. Exit status 0 when every wire and via is within its limit, 1
when one is not, 2 when an input is missing or unreadable.
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE_UM = 0.005
BIN_UM       = 20.0
VIA_REACH_UM = 2.5         # a node of the analysis may sit off its via array
ROUTE_WORDS  = {"+", "SHAPE", "STYLE", "MASK", "STRIPE", "FOLLOWPIN", "RING", "DRCFILL", "COREWIRE",
                "BLOCKWIRE", "PADRING", "BLOCKRING", "IOWIRE", "FILLWIRE", "BLOCKAGEWIRE"}
CURRENT_HEAD = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


# ============================================================================
# Technology
# ============================================================================

class Technology:
    """Layer order, minimum widths and DC current limits of the technology LEF."""

    def __init__(self, path):
        self.order = []
        self.kind = {}
        self.width = {}
        self.limit = {}
        layer = None
        for line in read_text(path).splitlines():
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer = words[1]
            elif layer and words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[0] == "TYPE":
                self.kind[layer] = words[1].rstrip(";")
                if self.kind[layer] in ("ROUTING", "CUT"):
                    self.order.append(layer)
            elif layer and words[:1] == ["WIDTH"] and len(words) >= 2 and layer not in self.width:
                self.width[layer] = float(words[1].rstrip(";"))
            elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
                self.limit[layer] = float(words[2].rstrip(";"))
        if not self.limit:
            raise InputError(f"{path}: no DCCURRENTDENSITY")

    def cut_between(self, lower, upper):
        """The cut layer between two adjacent routing layers."""
        try:
            first, second = sorted((self.order.index(lower), self.order.index(upper)))
        except ValueError:
            raise InputError(f"layer {lower} or {upper} is not in the technology LEF")
        between = self.order[first + 1:second]
        if len(between) != 1 or self.kind.get(between[0]) != "CUT":
            raise InputError(f"{lower} and {upper} are not adjacent routing layers")
        return between[0]


# ============================================================================
# Supply shapes
# ============================================================================

class Shapes:
    """Rectangles by layer in bins, and via arrays by cut layer."""

    def __init__(self):
        self.bins = defaultdict(list)
        self.vias = defaultdict(list)

    def add_rect(self, layer, box):
        x0, y0, x1, y1 = box
        for bx in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for by in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                self.bins[(layer, bx, by)].append(box)

    def add_via(self, cut, box, cuts):
        x0, y0, x1, y1 = box
        for bx in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
            for by in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
                self.vias[(cut, bx, by)].append((box, cuts))

    def containing(self, layer, x, y):
        key = (layer, int(x // BIN_UM), int(y // BIN_UM))
        return [box for box in self.bins.get(key, [])
                if box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
                and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM]

    def via_at(self, cut, x, y):
        """Cut count of the via array nearest to a node, within VIA_REACH_UM of its edge."""
        found = []
        for bx in range(int((x - VIA_REACH_UM) // BIN_UM), int((x + VIA_REACH_UM) // BIN_UM) + 1):
            for by in range(int((y - VIA_REACH_UM) // BIN_UM), int((y + VIA_REACH_UM) // BIN_UM) + 1):
                for box, cuts in self.vias.get((cut, bx, by), []):
                    distance = math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))
                    if distance <= VIA_REACH_UM:
                        found.append((distance, cuts))
        return min(found)[1] if found else None


def read_lef_vias(technology, path):
    """Fixed vias of the technology LEF: cut layer, cut count and size."""
    vias = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.split("#")[0].split()
        if words[:1] == ["VIA"] and len(words) >= 2:
            name, layer, vias[words[1]] = words[1], None, {"cut": None, "cuts": 0, "box": None, "metals": []}
        elif name and words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1].rstrip(";")
        elif name and words[:1] == ["RECT"] and technology.kind.get(layer) == "ROUTING":
            vias[name]["metals"].append((layer, [float(value) for value in words[1:5]]))
        elif name and words[:1] == ["RECT"] and technology.kind.get(layer) == "CUT":
            values = [float(value) for value in words[1:5]]
            entry = vias[name]
            entry["cut"] = layer
            entry["cuts"] += 1
            box = entry["box"] or values
            entry["box"] = [min(box[0], values[0]), min(box[1], values[1]),
                            max(box[2], values[2]), max(box[3], values[3])]
    return {name: entry for name, entry in vias.items() if entry["cuts"] > 0}


def read_def_vias(text, scale):
    """Generated via arrays of the DEF: cut layer, cut count and size."""
    vias = {}
    block = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    if not block:
        return vias
    for item in block.group(1).split(";"):
        words = item.split()
        if not words or words[0] != "-":
            continue
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", item)
        size = re.search(r"\+\s*CUTSIZE\s+(\d+)\s+(\d+)", item)
        spacing = re.search(r"\+\s*CUTSPACING\s+(\d+)\s+(\d+)", item)
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", item)
        if not layers or not size:
            raise InputError(f"via {words[1]} in the DEF has no LAYERS or CUTSIZE")
        enclosure = re.search(r"\+\s*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", item)
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        space_x, space_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
        width = (columns * int(size.group(1)) + (columns - 1) * space_x) / scale
        height = (rows * int(size.group(2)) + (rows - 1) * space_y) / scale
        box = [-width / 2, -height / 2, width / 2, height / 2]
        metals = []
        if enclosure:
            bottom_x, bottom_y, top_x, top_y = (int(value) / scale for value in enclosure.groups())
            metals = [(layers.group(1), [box[0] - bottom_x, box[1] - bottom_y, box[2] + bottom_x, box[3] + bottom_y]),
                      (layers.group(3), [box[0] - top_x, box[1] - top_y, box[2] + top_x, box[3] + top_y])]
        vias[words[1]] = {"cut": layers.group(2), "cuts": rows * columns, "box": box, "metals": metals}
    return vias


def read_def_supply(path, technology, lef_vias, shapes, nets):
    """Wires and vias of the supply nets in the DEF's SPECIALNETS."""
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not special:
        raise InputError(f"{path}: no UNITS or SPECIALNETS")
    scale = float(units.group(1))
    vias = dict(lef_vias)
    vias.update(read_def_vias(text, scale))
    counts = {"wires": 0, "vias": 0}

    for statement in special.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) not in nets:
            continue
        for route in re.split(r"\+\s*ROUTED\s+|\bNEW\s+", statement)[1:]:
            words = route.replace("(", " ( ").replace(")", " ) ").split()
            layer = words[0]
            width = int(words[1]) / scale if len(words) > 1 and words[1].isdigit() else 0.0
            points, last, index = [], None, 2
            while index < len(words):
                word = words[index]
                if word == "(":
                    x, y = words[index + 1], words[index + 2]
                    x = last[0] if x == "*" else int(x) / scale
                    y = last[1] if y == "*" else int(y) / scale
                    last = (x, y)
                    points.append(last)
                    index = words.index(")", index) + 1
                    continue
                if word == "RECT" and last is not None:
                    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", " ".join(words[index + 1:index + 9]))
                    if len(corners) < 2:
                        raise InputError(f"unreadable RECT on {layer} in {path}")
                    (ax, ay), (bx, by) = [(int(cx) / scale, int(cy) / scale) for cx, cy in corners[:2]]
                    shapes.add_rect(layer, (last[0] + min(ax, bx), last[1] + min(ay, by),
                                            last[0] + max(ax, bx), last[1] + max(ay, by)))
                    counts["wires"] += 1
                    index = words.index(")", words.index(")", index) + 1) + 1
                    continue
                if word in vias and last is not None:
                    via = vias[word]
                    box = via["box"]
                    shapes.add_via(via["cut"], (last[0] + box[0], last[1] + box[1],
                                                last[0] + box[2], last[1] + box[3]), via["cuts"])
                    for metal, (x0, y0, x1, y1) in via["metals"]:
                        shapes.add_rect(metal, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                    counts["vias"] += 1
                elif word not in ROUTE_WORDS and not re.match(r"^-?\d+$", word):
                    raise InputError(f"unknown via {word} on {layer} in {path}")
                index += 1
            half = width / 2
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                shapes.add_rect(layer, (min(x0, x1) - half, min(y0, y1) - half,
                                        max(x0, x1) + half, max(y0, y1) + half))
                counts["wires"] += 1
    return counts


# DEF orientations as the database defines them (W is R90, FE is MY then R90)
ORIENT = {
    "N":  lambda x, y, w, h: (x, y),
    "W":  lambda x, y, w, h: (h - y, x),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "E":  lambda x, y, w, h: (y, w - x),
    "FN": lambda x, y, w, h: (w - x, y),
    "FW": lambda x, y, w, h: (y, x),
    "FS": lambda x, y, w, h: (x, h - y),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def read_macro_pins(lef_paths, def_path, shapes, nets):
    """Supply pin shapes of the placed macros, pads and blocks."""
    pins = {}
    for path in lef_paths:
        macro = pin = layer = None
        size = None
        for line in read_text(path).splitlines():
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin, size = words[1], None, None
                pins[macro] = {"size": None, "rects": []}
            elif macro and words[0] == "SIZE":
                pins[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and words[0] == "USE" and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                pins[macro].setdefault("supply", set()).add(pin)
            elif macro and words[0] == "LAYER" and pin:
                layer = words[1].rstrip(";")
            elif macro and words[0] == "RECT" and pin and layer:
                pins[macro]["rects"].append((pin, layer, [float(value) for value in words[1:5]]))
            elif macro and words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = layer = None
    text = read_text(def_path)
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)

    # Pins that the supply nets name, such as the bond pads of the supply pads
    named = defaultdict(set)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for statement in special.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)(.*?)(?:\+|$)", statement, re.S)
        if head and head.group(1) in nets:
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.group(2)):
                named[instance].add(pin)

    count = 0
    for item in components.group(1).split(";"):
        words = item.split()
        if len(words) < 3 or words[2] not in pins:
            continue
        supply = pins[words[2]].get("supply", set()) | named.get(words[1], set())
        if not supply:
            continue
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if not place or place.group(3) not in ORIENT or not pins[words[2]]["size"]:
            continue
        origin_x, origin_y = int(place.group(1)) / scale, int(place.group(2)) / scale
        width, height = pins[words[2]]["size"]
        transform = ORIENT[place.group(3)]
        for pin, layer, (x0, y0, x1, y1) in pins[words[2]]["rects"]:
            if pin not in supply:
                continue
            ax, ay = transform(x0, y0, width, height)
            bx, by = transform(x1, y1, width, height)
            shapes.add_rect(layer, (origin_x + min(ax, bx), origin_y + min(ay, by),
                                    origin_x + max(ax, bx), origin_y + max(ay, by)))
            count += 1
    return count


# ============================================================================
# Currents
# ============================================================================

def wire_width(shapes, layer, start, end):
    """Width across the current of the widest shape that holds both nodes."""
    boxes = [box for box in shapes.containing(layer, *start)
             if box[0] - TOLERANCE_UM <= end[0] <= box[2] + TOLERANCE_UM
             and box[1] - TOLERANCE_UM <= end[1] <= box[3] + TOLERANCE_UM]
    if not boxes:
        # A rail of abutted cells: the segment crosses from one cell's pin into the next.
        first = shapes.containing(layer, *start)
        second = shapes.containing(layer, *end)
        if not first or not second:
            return None
        horizontal = abs(end[1] - start[1]) <= TOLERANCE_UM
        across = (lambda box: box[3] - box[1]) if horizontal else (lambda box: box[2] - box[0])
        return min(max(across(box) for box in first), max(across(box) for box in second))
    horizontal = abs(end[1] - start[1]) <= TOLERANCE_UM and abs(end[0] - start[0]) > TOLERANCE_UM
    vertical = abs(end[0] - start[0]) <= TOLERANCE_UM and abs(end[1] - start[1]) > TOLERANCE_UM
    widths = []
    for x0, y0, x1, y1 in boxes:
        if horizontal:
            widths.append(y1 - y0)
        elif vertical:
            widths.append(x1 - x0)
        else:
            widths.append(min(x1 - x0, y1 - y0))
    return max(widths)


def check_net(path, technology, shapes, worst, assumed):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    rows = 0
    with handle:
        reader = csv.reader(handle)
        head = next(reader, None)
        if head is None or [field.strip() for field in head] != CURRENT_HEAD:
            raise InputError(f"{path}: unexpected columns {head}")
        for number, row in enumerate(reader, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                start, end = (float(x0), float(y0)), (float(x1), float(y1))
                amperes = abs(float(current))
            except ValueError:
                raise InputError(f"{path}:{number}: unreadable line {row}")
            rows += 1
            milliamperes = amperes * 1e3

            if layer0 == layer1:
                layer = layer0
                width = wire_width(shapes, layer, start, end)
                if width is None:
                    # No drawn shape holds the segment, so the layer's minimum width is taken.
                    width = technology.width[layer]
                    assumed[layer] += 1
                ratio = milliamperes / width / technology.limit[layer]
                where = f"{width:.2f} um wide at ({start[0]:.2f}, {start[1]:.2f})"
            else:
                layer = technology.cut_between(layer0, layer1)
                cuts = shapes.via_at(layer, (start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
                if cuts is None:
                    cuts = 1
                    assumed[layer] += 1
                ratio = milliamperes / cuts / technology.limit[layer]
                where = f"{cuts} cuts at ({end[0]:.2f}, {end[1]:.2f})"
            if layer not in technology.limit:
                raise InputError(f"{path}:{number}: no current limit for {layer}")
            if ratio > worst[layer][0]:
                worst[layer] = (ratio, milliamperes, where, path.stem.split(".")[0])
    if rows == 0:
        raise InputError(f"{path}: no segments")
    return rows


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawTextHelpFormatter)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    arguments = parser.parse_args()

    try:
        technology = Technology(arguments.tech_lef)
        lef_vias = read_lef_vias(technology, arguments.tech_lef)
        shapes = Shapes()
        counts = read_def_supply(arguments.def_file, technology, lef_vias, shapes, set(arguments.nets))
        pins = read_macro_pins(arguments.lef, arguments.def_file, shapes, set(arguments.nets))
        print(f"INFO  {counts['wires']} supply wires, {counts['vias']} vias and {pins} macro pin shapes")

        worst = defaultdict(lambda: (0.0, 0.0, "", ""))
        assumed = defaultdict(int)
        for net in arguments.nets:
            rows = check_net(Path(arguments.ir) / f"{net}.current.csv", technology, shapes, worst, assumed)
            print(f"INFO  {net}: {rows} segments")
    except (InputError, KeyError, IndexError, AttributeError) as error:
        print(f"ERROR {error}")
        return 2

    failures = 0
    print(f"{'layer':<10} {'limit':>8} {'worst mA':>10} {'ratio':>7}  {'net':<4} place")
    for layer in technology.order:
        if layer not in worst:
            continue
        ratio, milliamperes, where, net = worst[layer]
        unit = "mA/um" if technology.kind[layer] == "ROUTING" else "mA/cut"
        status = "FAIL" if ratio > 1.0 else "PASS"
        failures += ratio > 1.0
        print(f"{layer:<10} {technology.limit[layer]:>5g} {unit:<6} {milliamperes:>8.4f} {ratio:>7.3f}  "
              f"{net:<4} {where}  {status}")
    for layer, count in sorted(assumed.items()):
        print(f"NOTE  {count} segments on {layer} matched no drawn shape and were taken at "
              f"{'the minimum width' if technology.kind[layer] == 'ROUTING' else 'one cut'}")
    print(f"{'EM PASS' if failures == 0 else 'EM FAIL'} ({failures} layers over their limit)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
