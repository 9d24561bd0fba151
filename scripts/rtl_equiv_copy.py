#!/usr/bin/env python3
# ============================================================================
# rtl_equiv_copy.py : chip netlist copies for the RTL equivalence check
# ============================================================================
"""Usage:
  rtl_equiv_copy.py IN.v OUT.v [--synthesized] [--invert-data]

The copy is the chip in functional mode, with the scan parts that the RTL
lacks taken off:

  - the scan enable (SCE) of every scan flip-flop that the scan_en pad
    drives through buffers and inverters is tied low;
  - the scan_out port becomes a wire and the core-side input (c2p) of each
    scan_out pad is tied low, as the RTL drives it;
  - the scan_in pin of every slice is tied low, as the RTL ties it.

The clock gates' test enable and the slices' scan_en pins stay on the pad,
as in the RTL. Spare flip-flops, whose inputs are tied, are left alone.

--synthesized takes a netlist from before the scan flip-flops are placed,
and refuses one that holds any. --invert-data plants a fault for the check
to find, an inverter ahead of the data pin of the first flip-flop that is
not a spare.

Exit status 0 when the copy is written, 2 when an input is missing or holds
other than exactly what is to be changed.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INPUT_PAD  = "sg13g2_IOPadIn"
OUTPUT_PAD = "sg13g2_IOPadOut30mA"
FLOP       = re.compile(r"sg13g2_s?df\w*$")
SCAN_FLOP  = re.compile(r"sg13g2_sdf\w*$")
BUFFER     = re.compile(r"sg13g2_buf_\d+$")
INVERTER   = re.compile(r"sg13g2_inv_\d+$")
FAULT_CELL = "sg13g2_inv_1"
FAULT_NET  = "rtl_equiv_fault"
SLICE      = "mobara_slice"
SLICES     = 6

STATEMENT  = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class InputError(Exception):
    pass


def read_instances(text):
    """Instance statements: master, name, span and pin connections."""
    found = []
    for match in STATEMENT.finditer(text):
        if match.group(1) != "module":
            pins = dict(CONNECTION.findall(match.group(3)))
            found.append((match.group(1), match.group(2), match.span(), pins))
    return found


def set_pin(text, span, pin, value):
    """Statement text with one pin's connection replaced."""
    statement = text[span[0]:span[1]]
    changed, count = re.subn(r"(\." + pin + r"\s*\()[^()]*(\))",
                             lambda match: match.group(1) + value + match.group(2), statement)
    if count != 1:
        raise InputError(f"pin {pin} appears {count} times in one instance")
    return changed


# ============================================================================
# Edits
# ============================================================================

def scan_enable_tree(instances):
    """Nets that the scan_en pad drives through buffers and inverters, with their polarity."""
    loads = defaultdict(list)
    for master, name, span, pins in instances:
        for pin, net in pins.items():
            loads[net].append((master, pin, pins))
    roots = [pins.get("p2c") for master, name, span, pins in instances
             if master == INPUT_PAD and pins.get("pad") == "scan_en"]
    if len(roots) != 1 or not roots[0]:
        raise InputError(f"{len(roots)} connected input pads on scan_en, not one")

    polarity = {}
    queue = [(roots[0], 0)]
    while queue:
        net, inverted = queue.pop()
        if net in polarity:
            if polarity[net] != inverted:
                raise InputError(f"the scan enable net {net} is reached with both polarities")
            continue
        polarity[net] = inverted
        for master, pin, pins in loads[net]:
            if BUFFER.match(master) and pin == "A":
                queue.append((pins["X"], inverted))
            elif INVERTER.match(master) and pin == "A":
                queue.append((pins["Y"], 1 - inverted))
    return polarity


def scan_off(text, synthesized, invert_data):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    ports_left, count = re.subn(r"\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*$)", "", header.group(1))
    if count != 1:
        raise InputError("scan_out is not in the port list once")
    text = text[:header.start(1)] + ports_left + text[header.end(1):]

    declaration = re.compile(r"^([ \t]*)output(\s+\[(\d+):0\])?\s+scan_out\s*;", re.M)
    found = declaration.findall(text)
    if len(found) != 1:
        raise InputError(f"{len(found)} declarations of the output scan_out, not one")
    width = int(found[0][2]) + 1 if found[0][2] else 1
    text = declaration.sub(r"\1wire\2 scan_out;", text)

    instances = read_instances(text)
    polarity = scan_enable_tree(instances)
    edits = []

    # Flip-flops. Spare scan flip-flops stay off scan_en, with their inputs tied.
    tied = 0
    fault = None
    for master, name, span, pins in instances:
        if not FLOP.match(master):
            continue
        scan = SCAN_FLOP.match(master)
        if scan and pins.get("SCE") not in polarity:
            continue
        statement = text[span[0]:span[1]]
        if scan:
            if polarity[pins["SCE"]]:
                raise InputError(f"the scan enable of {name} is the inverse of scan_en")
            statement = set_pin(text, span, "SCE", "1'b0")
            tied += 1
        if invert_data and fault is None:
            fault = (name, pins["D"])
            statement = re.sub(r"(\.D\s*\()[^()]*(\))", lambda match: match.group(1) + FAULT_NET + match.group(2),
                               statement, count=1)
        if statement != text[span[0]:span[1]]:
            edits.append((span, statement))
    if synthesized and tied:
        raise InputError(f"{tied} scan flip-flops in a synthesized netlist")
    if not synthesized and not tied:
        raise InputError("no scan flip-flop takes its scan enable from scan_en")

    # scan_out pads
    bits = []
    for master, name, span, pins in instances:
        bit = re.fullmatch(r"scan_out(\[(\d+)\])?", pins.get("pad", ""))
        if master == OUTPUT_PAD and bit:
            bits.append(int(bit.group(2) or 0))
            edits.append((span, set_pin(text, span, "c2p", "1'b0")))
    if sorted(bits) != list(range(width)):
        raise InputError(f"scan_out has {width} bits and pads on bits {sorted(bits)}")

    # Slice scan inputs
    slices = [(name, span, pins) for master, name, span, pins in instances if master == SLICE]
    if len(slices) != SLICES:
        raise InputError(f"{len(slices)} slices, not {SLICES}")
    for name, span, pins in slices:
        if "scan_in" not in pins:
            raise InputError(f"slice {name} has no scan_in connection")
        edits.append((span, set_pin(text, span, "scan_in", "1'b0")))

    # The fault net is declared at the top of the module, because the
    # equivalence checker refuses a declaration after the net's first use.
    if fault:
        name, source = fault
        top = re.search(r"\bmodule\s+\w+\s*\(.*?\)\s*;", text, re.S).end()
        edits.append(((top, top), f"\n wire {FAULT_NET};"))
        end = text.rindex("endmodule")
        edits.append(((end, end), f" {FAULT_CELL} {FAULT_NET}_inverter (.A({source} ),\n    .Y({FAULT_NET}));\n"))

    # Edits are applied from the end of the text, so earlier spans stay valid.
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    print(f"rtl_equiv_copy: {tied} scan enables tied low, scan_out port removed, "
          f"{width} scan_out pads and {len(slices)} slice scan inputs tied low")
    if fault:
        print(f"rtl_equiv_copy: data pin of {name} inverted")
    return text


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawTextHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--synthesized", action="store_true")
    parser.add_argument("--invert-data", action="store_true")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.netlist).read_text()
        Path(arguments.output).write_text(scan_off(text, arguments.synthesized, arguments.invert_data))
    except (InputError, OSError) as error:
        print(f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
