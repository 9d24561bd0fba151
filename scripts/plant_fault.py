#!/usr/bin/env python3
# ============================================================================
# plant_fault.py : faulty netlist and layout copies for the own checks
# ============================================================================
"""Usage:
  plant_fault.py buffer IN.v OUT.v --driver INSTANCE/PIN
  plant_fault.py scan-swap IN.v OUT.v [--scan-in PORT]
  plant_fault.py scan-cut IN.v OUT.v [--scan-in PORT]
  plant_fault.py data-invert IN.v OUT.v [--scan-in PORT]
  plant_fault.py pad-swap IN.def OUT.def --pads PAD PAD

buffer moves every load of the driver's net behind a new buffer. scan-swap exchanges the scan
inputs of the flip-flops a third and two thirds along the chain from PORT,
which shortens the chain and closes the flip-flops between them in a loop.
scan-cut ties the scan input of the middle flip-flop low. data-invert puts
an inverter ahead of the data pin of the first flip-flop from a third along
the chain on whose data pin no SRAM drives and whose clock comes from no
clock gate, since a closed gate would hold the flip-flop in capture. pad-swap exchanges
the places of two signal pads, with their bond pads and ports.
"""

import argparse
import re
import sys
from pathlib import Path

# The shared reader stays out of a bytecode cache in the source tree.
sys.dont_write_bytecode = True
from check_capture import InputError, read_netlist  # noqa: E402

BUFFER_CELL   = "sg13g2_buf_1"
INVERTER_CELL = "sg13g2_inv_1"

# Cells that a chain passes through: master, input pin, output pins
PASS_CELLS = [
    (r"sg13g2_(buf|inv|dlygate)", "A", ("X", "Y")),
    (r"sg13g2_IOPadIn", "pad", ("p2c",)),
]
# Elements that take a chain's place without adding a flip-flop of this netlist
STAGE_CELLS = [
    (r"sg13g2_dll", "D", "Q"),
    (r"mobara_slice$", "scan_in", "scan_out"),
]


def spellings(name):
    """Ways a netlist can write a net or instance name, escaped first."""
    forms = ["\\" + name + " "]
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name):
        forms.append(name)
    return forms


# ============================================================================
# Scan chain
# ============================================================================

def chain_steps(design, net):
    """Next chain elements behind a net, searched through buffers."""
    steps, queue, seen = [], [net], set()
    while queue:
        net = queue.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            master = design.masters.get(inst, "")
            if inst == "PIN":
                continue
            if pin == "SCD":
                steps.append((inst, "Q", True))
            for pattern, input_pin, output_pins in PASS_CELLS:
                if pin == input_pin and re.match(pattern, master):
                    queue += [design.pin_nets.get((inst, output)) for output in output_pins]
            for pattern, input_pin, output_pin in STAGE_CELLS:
                if pin == input_pin and re.match(pattern, master):
                    steps.append((inst, output_pin, False))
    return steps


def trace_chain(design, port):
    """Scan flip-flops from the port on, through buffers, lockup latches and segments."""
    if port not in design.nets:
        raise InputError(f"no net on the port {port}")
    chain = []
    net = port
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        steps = chain_steps(design, net)
        if len(steps) > 1:
            raise InputError(f"the chain branches behind {net}: {steps}")
        if not steps:
            break
        inst, output, flop = steps[0]
        if flop:
            chain.append(inst)
        net = design.pin_nets.get((inst, output))
    if len(chain) < 3:
        raise InputError(f"the chain from {port} has {len(chain)} flip-flops")
    return chain


def instance_span(text, name):
    """Start and end of an instance statement."""
    for form in spellings(name):
        match = re.search(r"(?<!\S)" + re.escape(form) + r"\s*\(", text)
        if match:
            break
    if not match:
        raise InputError(f"instance {name} not found in the text")
    end = text.index(";", match.end())
    return match.start(), end


def pin_connection(text, span, pin):
    """Span of a pin's connection inside an instance statement."""
    match = re.compile(r"\." + pin + r"\s*\(").search(text, span[0], span[1])
    if not match:
        raise InputError(f"pin {pin} not found")
    depth, index = 1, match.end()
    while depth:
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        index += 1
    return match.end(), index - 1


# ============================================================================
# Faults
# ============================================================================

def plant_buffer(text, design, driver):
    """Every load of the driver's net moves behind a new buffer."""
    inst, pin = driver.rsplit("/", 1)
    net = design.pin_nets.get((inst, pin))
    if net is None:
        raise InputError(f"no net on {driver}")
    loads = [load for load in design.nets[net] if load != (inst, pin) and load[0] != "PIN"]
    if not loads:
        raise InputError(f"the net {net} of {driver} has no load")

    # Spans are replaced from the end of the text, so earlier ones stay valid.
    spans = sorted((pin_connection(text, instance_span(text, name), load_pin) for name, load_pin in loads),
                   reverse=True)
    for start, end in spans:
        text = text[:start] + "planted_net" + text[end:]
    source = next(form for form in spellings(net) if re.search(re.escape(form.strip()) + r"\s*[),]", text))

    end = text.rindex("endmodule")
    buffer = (f" wire planted_net;\n {BUFFER_CELL} planted_buffer (.A({source}),\n"
              f"    .X(planted_net));\n")
    print(f"plant_fault: {len(loads)} load(s) of {net} moved behind planted_buffer: "
          + ", ".join(f"{name}/{load_pin}" for name, load_pin in loads))
    return text[:end] + buffer + text[end:]


def plant_scan_swap(text, design, port):
    chain = trace_chain(design, port)
    first, second = chain[len(chain) // 3], chain[2 * len(chain) // 3]
    spans = sorted([pin_connection(text, instance_span(text, name), "SCD") for name in (first, second)])
    nets = [text[start:end] for start, end in spans]
    (first_start, first_end), (second_start, second_end) = spans
    text = text[:first_start] + nets[1] + text[first_end:second_start] + nets[0] + text[second_end:]
    print(f"plant_fault: scan inputs of {first} and {second} exchanged, "
          f"{2 * len(chain) // 3 - len(chain) // 3} of {len(chain)} flip-flops cut off the chain")
    return text


def plant_scan_cut(text, design, port):
    chain = trace_chain(design, port)
    middle = chain[len(chain) // 2]
    start, end = pin_connection(text, instance_span(text, middle), "SCD")
    print(f"plant_fault: scan input of {middle} tied low, flip-flop {len(chain) // 2} of {len(chain)}")
    return text[:start] + "1'b0" + text[end:]


def clock_gated(design, flop):
    """Whether a clock gate drives the flip-flop's clock, through buffers and inverters."""
    net, seen = design.pin_nets.get((flop, "CLK")), set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = [(inst, pin) for inst, pin in design.nets.get(net, []) if pin in ("X", "Y", "GCLK")]
        if not drivers:
            return False
        inst, pin = drivers[0]
        if pin == "GCLK":
            return True
        if not re.match(r"sg13g2_(buf|inv)", design.masters.get(inst, "")):
            return False
        net = design.pin_nets.get((inst, "A"))
    return False


def plant_data_invert(text, design, port):
    chain = trace_chain(design, port)
    for name in chain[len(chain) // 3:]:
        net = design.pin_nets.get((name, "D"))
        macros = [inst for inst, _ in design.nets.get(net, []) if design.masters.get(inst, "").startswith("RM_")]
        if net is not None and not macros and not clock_gated(design, name):
            break
    else:
        raise InputError(f"no ungated flip-flop behind a third of the chain from {port} takes its data from a cell")
    start, end = pin_connection(text, instance_span(text, name), "D")
    source = text[start:end]
    text = text[:start] + "planted_net" + text[end:]
    end = text.rindex("endmodule")
    inverter = (f" wire planted_net;\n {INVERTER_CELL} planted_inverter (.A({source}),\n"
                f"    .Y(planted_net));\n")
    print(f"plant_fault: data pin of {name} inverted, flip-flop {chain.index(name)} of {len(chain)} from {port}")
    return text[:end] + inverter + text[end:]


def def_section(text, keyword):
    start = re.search(rf"^{keyword}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {keyword}\s*$", text, re.M)
    if not start or not end:
        raise InputError(f"DEF has no {keyword} section")
    return start.end(), end.start()


def placement_span(text, section, name, kind):
    """Span of the '( x y ) ORIENT' of a component or port statement."""
    statement = re.compile(rf"^\s*-\s+{re.escape(name)}\s+[^;]*?\+\s*{kind}\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\w+)",
                           re.M)
    match = statement.search(text, *section)
    if not match:
        raise InputError(f"no placed {name} in the DEF")
    return match.span(1)


def plant_pad_swap(text, pads):
    components = def_section(text, "COMPONENTS")
    pins = def_section(text, "PINS")
    nets = (def_section(text, "SPECIALNETS")[0], def_section(text, "NETS")[1])

    # The bond pad and port of each pad share the net on its pad pin, in
    # either net section.
    names = []
    for pad in pads:
        net = re.compile(rf"^\s*-\s+\S+\s+([^;+]*\(\s*{re.escape(pad)}\s+pad\s*\)[^;+]*)", re.M).search(text, *nets)
        if not net:
            raise InputError(f"no net on the pad pin of {pad}")
        ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.group(1))
        ports = [pin for inst, pin in ends if inst == "PIN"]
        bonds = [inst for inst, pin in ends if inst not in ("PIN", pad)]
        if len(ports) != 1 or len(bonds) != 1:
            raise InputError(f"the net of {pad} joins ports {ports} and cells {bonds}")
        names.append((pad, bonds[0], ports[0]))

    spans = []
    for (first, second), section, kind in [((names[0][0], names[1][0]), components, "FIXED"),
                                           ((names[0][1], names[1][1]), components, "FIXED"),
                                           ((names[0][2], names[1][2]), pins, "FIXED")]:
        spans.append((placement_span(text, section, first, kind), placement_span(text, section, second, kind)))

    # Spans are replaced from the end of the text, so earlier ones stay valid.
    edits = []
    for first, second in spans:
        edits += [(first, text[second[0]:second[1]]), (second, text[first[0]:first[1]])]
    for (start, end), value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    print(f"plant_fault: places of {names[0][0]} and {names[1][0]} exchanged, "
          f"with bond pads {names[0][1]}, {names[1][1]} and ports {names[0][2]}, {names[1][2]}")
    return text


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawTextHelpFormatter)
    parser.add_argument("fault", choices=["buffer", "scan-swap", "scan-cut", "data-invert", "pad-swap"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--driver")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--pads", nargs=2)
    arguments = parser.parse_args()

    try:
        text = Path(arguments.netlist).read_text()
        if arguments.fault == "pad-swap":
            if not arguments.pads:
                raise InputError("pad-swap needs --pads PAD PAD")
            Path(arguments.output).write_text(plant_pad_swap(text, arguments.pads))
            return 0
        design = read_netlist(arguments.netlist)
        if arguments.fault == "buffer":
            if not arguments.driver:
                raise InputError("buffer needs --driver INSTANCE/PIN")
            text = plant_buffer(text, design, arguments.driver)
        else:
            plant = {"scan-swap": plant_scan_swap, "scan-cut": plant_scan_cut,
                     "data-invert": plant_data_invert}[arguments.fault]
            text = plant(text, design, arguments.scan_in)
        Path(arguments.output).write_text(text)
    except (InputError, OSError) as error:
        print(f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
