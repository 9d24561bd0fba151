#!/usr/bin/env python3
# ============================================================================
# late_gate_enable.py : netlist copy with one clock gate enabled late
# ============================================================================
"""Usage:
  late_gate_enable.py IN.v OUT.v --registers FILE [--gate INSTANCE]

A flip-flop of the kit, clocked by the gate's own clock and never reset, is
placed between the enable net and the GATE pin of the clock gate INSTANCE (by
default the first clock gate of the netlist), so that the gate opens one
cycle after its enable. FILE receives the flip-flops that the gate clocks,
through buffers, one name a line.

Exit status 0 when the copy is written, 2 when an input is missing or the
gate is not found.
"""

import argparse
import re
import sys
from pathlib import Path

# The imported readers stay out of a bytecode cache in the source tree.
sys.dont_write_bytecode = True
from check_capture import InputError, read_netlist  # noqa: E402
from plant_fault import instance_span, pin_connection  # noqa: E402

GATE_CELL   = re.compile(r"sg13g2_slgcp_\d+$")
FLOP_CELL   = re.compile(r"sg13g2_s?df")
BUFFER_CELL = re.compile(r"sg13g2_buf_\d+$")
DELAY_CELL  = "sg13g2_dfrbpq_1"


def find_gate(design, name):
    gates = [inst for inst, master in design.masters.items() if GATE_CELL.match(master)]
    if not gates:
        raise InputError("the netlist holds no clock gate")
    if name is None:
        return gates[0]
    if name not in gates:
        raise InputError(f"{name} is not a clock gate of the netlist")
    return name


def gated_flops(design, net):
    """Flip-flops whose clock pin lies on the net, searched through buffers."""
    flops, queue, seen = [], [net], set()
    while queue:
        net = queue.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            master = design.masters.get(inst, "")
            if pin == "CLK" and FLOP_CELL.match(master):
                flops.append(inst)
            elif pin == "A" and BUFFER_CELL.match(master):
                queue.append(design.pin_nets.get((inst, "X")))
    return sorted(flops)


def delay_enable(text, gate):
    """The GATE pin moves behind a new flip-flop on the gate's clock."""
    span = instance_span(text, gate)
    clock_start, clock_end = pin_connection(text, span, "CLK")
    enable_start, enable_end = pin_connection(text, span, "GATE")
    clock = text[clock_start:clock_end].strip()
    enable = text[enable_start:enable_end].strip()
    if not clock or not enable:
        raise InputError(f"{gate} has no net on CLK or GATE")

    text = text[:enable_start] + "late_enable" + text[enable_end:]

    # The new net is declared ahead of its first use, after the port list.
    header = re.search(r"^\s*module\b[^;]*;\n", text, re.M)
    if not header:
        raise InputError("no module header")
    text = text[:header.end()] + "  wire late_enable;\n" + text[header.end():]

    end = text.rindex("endmodule")
    flop = (f"  {DELAY_CELL} late_enable_flop (\n"
            f"    .Q(late_enable),\n"
            f"    .CLK({clock}),\n"
            f"    .D({enable}),\n"
            f"    .RESET_B(1'b1)\n"
            f"  );\n")
    return text[:end] + flop + text[end:], clock, enable


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawTextHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--registers", required=True)
    parser.add_argument("--gate")
    arguments = parser.parse_args()

    try:
        design = read_netlist(arguments.netlist)
        gate = find_gate(design, arguments.gate)
        flops = gated_flops(design, design.pin_nets.get((gate, "GCLK")))
        if not flops:
            raise InputError(f"{gate} clocks no flip-flop")

        text, clock, enable = delay_enable(Path(arguments.netlist).read_text(), gate)
        Path(arguments.output).write_text(text)
        Path(arguments.registers).write_text("".join(flop + "\n" for flop in flops))
    except (InputError, OSError) as error:
        print(f"ERROR {error}")
        return 2

    print(f"late_gate_enable: {gate} takes {enable} one {clock} cycle late, "
          f"{len(flops)} flip-flops behind it, such as {flops[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
