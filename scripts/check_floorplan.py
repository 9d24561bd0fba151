#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design held to the floorplan and scan targets
# ============================================================================
"""Usage:
  check_floorplan.py slice --def SLICE.def --config flow/slice/config.mk --lef L.lef...
  check_floorplan.py chip  --def CHIP.def --slice-def SLICE.def --config flow/chip/config.mk --lef L.lef...

Exit status 0 when every target holds, 1 when one fails, 2 when an input is missing or unreadable.
"""

import argparse
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------- targets
UTILIZATION_TARGET   = 53.0      # percent, Mobara-CLS Specification, section 9
UTILIZATION_BAND     = 2.0       # percent points either side, placed design
KEEPOUT_UM           = 250.0     # northeast core corner
CHAIN_COUNT          = 4
CHAIN_SPREAD         = 0.10      # longest over shortest, less one
TOP_SIGNAL_LAYER     = "Metal5"
SIGNAL_LAYERS        = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PADS_PER_SIDE        = 18
EXCLUDED_CELLS       = re.compile(r"^sg13g2_(fill|decap)_")
SCAN_FLOP            = re.compile(r"^sg13g2_sdf")
LOCKUP_LATCH         = re.compile(r"^sg13g2_dll")
BUFFER               = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER             = re.compile(r"^sg13g2_inv_")
WINDOW_MACRO         = "RM_IHPSG13_1P_256x64_c2_bm_bist"
STATE_MACRO          = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SLICE_MACRO          = "mobara_slice"

# Signal pads by side, from the pin table of the specification
PAD_SIDES = {
    "west":  ["rx_clk", "rx_valid", "rx_first"] + [f"rx_data_{bit}" for bit in range(0, 11)],
    "north": [f"rx_data_{bit}" for bit in range(11, 16)] + ["xoff"],
    "east":  ["tx_clk", "tx_valid", "tx_first", "alarm"] + [f"tx_data_{bit}" for bit in range(8)],
    "south": ["clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "test_mode", "scan_en"]
             + [f"scan_in_{bit}" for bit in range(4)] + [f"scan_out_{bit}" for bit in range(4)],
}


class InputError(Exception):
    pass


# ============================================================================
# Readers
# ============================================================================

def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    values = {}
    for line in read_text(path).splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def clean_name(name):
    return name.replace("\\", "")


def section(text, keyword):
    match = re.search(rf"^{keyword}\s+\d+\s*;(.*?)^END {keyword}", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF has no {keyword} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = read_text(path)
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not units or not die:
            raise InputError(f"{path}: no UNITS or DIEAREA")
        self.scale = float(units.group(1))
        self.die = [int(value) / self.scale for value in die.groups()]
        self.components = {}
        for item in section(text, "COMPONENTS"):
            words = item.split()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
            self.components[clean_name(words[1])] = {
                "master": words[2],
                "placed": place is not None,
                "x": int(place.group(2)) / self.scale if place else None,
                "y": int(place.group(3)) / self.scale if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for item in section(text, "PINS"):
            words = item.split()
            place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if re.search(r"\+\s*USE\s+(POWER|GROUND)", item):
                continue
            self.pins[clean_name(words[1])] = (
                (int(place.group(2)) / self.scale, int(place.group(3)) / self.scale) if place else None)
        self.nets = {}
        self.net_layers = {}
        for item in section(text, "NETS"):
            name = clean_name(item.split()[1])
            head = item.split("+")[0]
            self.nets[name] = [(clean_name(inst), pin)
                               for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))
        special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
        self.special_shapes = []
        if special:
            for layer, width, points in re.findall(
                    r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^()]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+\d+)?\s*\)\s*)+)",
                    special.group(1)):
                coords = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
                xs, ys, last = [], [], (0, 0)
                for x, y in coords:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    last = (x, y)
                    xs.append(x / self.scale)
                    ys.append(y / self.scale)
                half = int(width) / self.scale / 2
                if len(xs) == 2 and xs[0] == xs[1]:
                    box = (xs[0] - half, min(ys), xs[0] + half, max(ys))
                elif len(ys) == 2 and ys[0] == ys[1]:
                    box = (min(xs), ys[0] - half, max(xs), ys[0] + half)
                else:
                    box = (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)
                self.special_shapes.append((layer,) + box)


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


# ============================================================================
# Checks
# ============================================================================

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures += 1


def cell_area(design, sizes):
    area = 0.0
    for component in design.components.values():
        master = component["master"]
        if EXCLUDED_CELLS.match(master) or master not in sizes:
            continue
        if master in (WINDOW_MACRO, STATE_MACRO, SLICE_MACRO) or master.startswith("sg13g2_IOPad") \
                or master.startswith("sg13g2_Filler") or master.startswith("sg13g2_Corner") \
                or master.startswith("bondpad"):
            continue
        width, height = sizes[master]
        area += width * height
    return area


def driven_net(design, inst, pin):
    return next((name for name, pins in design.nets.items() if (inst, pin) in pins), None)


def next_link(design, net, segments, start_pin):
    """The next chain element behind a net, through buffers and inverter pairs that repair added."""
    # Timing repair strings up to a dozen or so inverters on a busy Q net.
    frontier = [(net, 0)]
    visited = set()
    for _ in range(64):
        following = []
        for current, inverted in frontier:
            if current is None or (current, inverted) in visited:
                continue
            visited.add((current, inverted))
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN":
                    if pin != start_pin and pin.startswith("scan_out") and not inverted:
                        return ("end", pin, 0)
                    continue
                if inst.startswith("u_pad_scan_out") and pin == "c2p" and not inverted:
                    return ("end", inst, 0)
                master = design.components.get(inst, {}).get("master", "")
                if BUFFER.match(master) and pin == "A":
                    following.append((driven_net(design, inst, "X"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    following.append((driven_net(design, inst, "Y"), 1 - inverted))
                elif inverted:
                    continue
                elif SCAN_FLOP.match(master) and pin == "SCD":
                    return (inst, "Q", 1)
                elif LOCKUP_LATCH.match(master) and pin == "D":
                    return (inst, "Q", 0)
                elif master == SLICE_MACRO and pin == "scan_in":
                    return (inst, "scan_out", segments)
        frontier = following
    return None


def trace_chain(design, start_net, segments, start_pin):
    """Follow a chain from a net through scan flops, latches and slice segments."""
    length = 0
    net = start_net
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        link = next_link(design, net, segments, start_pin)
        if link is None:
            return length, None
        inst, out_pin, count = link
        if inst == "end":
            return length, out_pin
        length += count
        net = driven_net(design, inst, out_pin)
    return length, None


def pin_net(design, pin_name):
    return next((name for name, pins in design.nets.items() if ("PIN", pin_name) in pins), None)


def check_routing_layers(report, design, config):
    top = config.get("MAX_ROUTING_LAYER", "")
    report.check("top routing layer", top == TOP_SIGNAL_LAYER, f"MAX_ROUTING_LAYER {top or 'unset'}")
    used = set().union(*design.net_layers.values()) if design.net_layers else set()
    above = sorted(layer for layer in used if layer.startswith(("Metal", "TopMetal"))
                   and layer not in SIGNAL_LAYERS)
    report.check("signal wires", not above, "none above Metal5" if not above else f"on {above}")


def check_slice(arguments, sizes, report):
    design = Def(arguments.def_file)
    config = read_config(arguments.config)
    x0, y0, x1, y1 = design.die

    # macro orientation
    window = [c for c in design.components.values() if c["master"] == WINDOW_MACRO]
    state = [c for c in design.components.values() if c["master"] == STATE_MACRO]
    report.check("macro count", len(window) == 1 and len(state) == 1,
                 f"{len(window)} window, {len(state)} state")
    if window and state:
        report.check("window macro", window[0]["orient"] == "N" and window[0]["y"] > state[0]["y"],
                     f"{window[0]['orient']} at y {window[0]['y']:.2f}, R0 at the top expected")
        report.check("state macro", state[0]["orient"] == "FS",
                     f"{state[0]['orient']} at y {state[0]['y']:.2f}, MX at the bottom expected")

    # pins on the inner (west) edge
    off_edge = [name for name, place in design.pins.items()
                if place is None or abs(place[0] - x0) > 1.0]
    report.check("pin side", not off_edge,
                 f"{len(design.pins)} pins on the west edge" if not off_edge
                 else f"{len(off_edge)} off the west edge, e.g. {off_edge[:3]}")

    # placement
    unplaced = [name for name, c in design.components.items() if not c["placed"]]
    report.check("placement", not unplaced, f"{len(unplaced)} unplaced")

    # scan segment
    flops = sum(1 for c in design.components.values() if SCAN_FLOP.match(c["master"]))
    plain = [name for name, c in design.components.items()
             if re.match(r"^sg13g2_dfr", c["master"])]
    start = pin_net(design, "scan_in")
    length, end = trace_chain(design, start, 0, "scan_in") if start else (0, None)
    report.check("scan segment", end == "scan_out" and length == flops and not plain,
                 f"{length} of {flops} scan flops from scan_in to {end}, {len(plain)} flops unswapped")

    check_routing_layers(report, design, config)
    area = cell_area(design, sizes)
    print(f"INFO  slice cell area {area:.0f} um2, segment {length}")
    return area, length


def check_chip(arguments, sizes, report):
    design = Def(arguments.def_file)
    slice_design = Def(arguments.slice_def)
    config = read_config(arguments.config)
    x0, y0, x1, y1 = design.die

    # die
    report.check("square die", abs((x1 - x0) - (y1 - y0)) < 0.01, f"{x1 - x0:.2f} x {y1 - y0:.2f} um")

    # core from the rows
    core = re.findall(r"(-?[\d.]+)", config.get("CORE_AREA", ""))
    if len(core) != 4:
        raise InputError("CORE_AREA is not set in the chip configuration")
    cx0, cy0, cx1, cy1 = (float(value) for value in core)

    # utilization as the specification defines it
    slices = [c for c in design.components.values() if c["master"] == SLICE_MACRO]
    macros = [c for c in slice_design.components.values() if c["master"] in (WINDOW_MACRO, STATE_MACRO)]
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros) * len(slices)
    slice_cells = cell_area(slice_design, sizes)
    chip_cells = cell_area(design, sizes)
    used = chip_cells + slice_cells * len(slices) + macro_area
    utilization = 100.0 * used / ((cx1 - cx0) * (cy1 - cy0))
    report.check("utilization", abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND,
                 f"{utilization:.1f}% (cells {chip_cells:.0f} + 6 x {slice_cells:.0f}, macros {macro_area:.0f} um2)")

    # slices
    report.check("slice count", len(slices) == 6, f"{len(slices)} slices")
    middle = (x0 + x1) / 2
    wrong = [name for name, c in design.components.items() if c["master"] == SLICE_MACRO
             and c["orient"] != ("FN" if c["x"] < middle else "N")]
    report.check("slice orientation", not wrong, "west column MY, east column R0"
                 if not wrong else f"wrong: {wrong}")

    # keep-out square
    keepout = (cx1 - KEEPOUT_UM, cy1 - KEEPOUT_UM, cx1, cy1)
    inside = [name for name, c in design.components.items()
              if c["placed"] and c["master"] in sizes and overlaps(footprint(c, sizes), keepout)]
    shapes = [shape for shape in design.special_shapes if overlaps(shape[1:], keepout)]
    report.check("keep-out", not inside and not shapes,
                 f"{len(inside)} cells, {len(shapes)} supply shapes in the northeast {KEEPOUT_UM:.0f} um square")

    # pad sides
    counts = {"west": 0, "north": 0, "east": 0, "south": 0}
    misplaced = []
    for name, c in design.components.items():
        if not c["master"].startswith("sg13g2_IOPad") or not c["placed"]:
            continue
        box = footprint(c, sizes)
        distances = {"west": box[0] - x0, "east": x1 - box[2], "south": box[1] - y0, "north": y1 - box[3]}
        side = min(distances, key=distances.get)
        counts[side] += 1
        port = re.sub(r"^u_pad_", "", name.split(".")[-1].split("/")[-1])
        for expected, ports in PAD_SIDES.items():
            if port in ports and expected != side:
                misplaced.append(f"{port} on {side}")
    report.check("pads per side", all(value == PADS_PER_SIDE for value in counts.values()), str(counts))
    report.check("pad sides", not misplaced, "as specified" if not misplaced else ", ".join(misplaced[:5]))

    # scan chains
    segment, _ = trace_chain(slice_design, pin_net(slice_design, "scan_in"), 0, "scan_in")
    lengths = []
    for index in range(CHAIN_COUNT):
        # The ports reach the core through the scan pads.
        name = f"u_pad_scan_in_{index}"
        start = driven_net(design, name, "p2c")
        length, end = trace_chain(design, start, segment, name) if start else (0, None)
        lengths.append(length if end == f"u_pad_scan_out_{index}" else 0)
    balanced = min(lengths) > 0 and max(lengths) <= (1 + CHAIN_SPREAD) * min(lengths)
    report.check("scan chains", balanced, f"lengths {lengths}")

    check_routing_layers(report, design, config)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawTextHelpFormatter)
    parser.add_argument("level", choices=["slice", "chip"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-def")
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    report = Report()
    try:
        sizes = read_lef_sizes(arguments.lef)
        if arguments.level == "slice":
            check_slice(arguments, sizes, report)
        else:
            if not arguments.slice_def:
                raise InputError("the chip check needs --slice-def")
            check_chip(arguments, sizes, report)
    except (InputError, KeyError) as error:
        print(f"ERROR {error}")
        return 2
    print(f"{'FLOORPLAN PASS' if report.failures == 0 else 'FLOORPLAN FAIL'} ({report.failures} failed)")
    return 0 if report.failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
