#!/usr/bin/env python3
# ============================================================================
# plant_fault.py : faulty netlist copies for the own checks
# ============================================================================
"""Usage:
  plant_fault.py buffer IN.v OUT.v --driver INSTANCE/PIN
  plant_fault.py scan-swap IN.v OUT.v [--scan-in PORT]
  plant_fault.py scan-cut IN.v OUT.v [--scan-in PORT]

buffer moves every load of the driver's net behind a new buffer. scan-swap exchanges the scan
inputs of the flip-flops a third and two thirds along the chain from PORT,
which shortens the chain and closes the flip-flops between them in a loop.
scan-cut ties the scan input of the middle flip-flop low.
"""

import argparse
import re
import sys
from pathlib import Path

# The shared reader stays out of a bytecode cache in the source tree.
sys.dont_write_bytecode = True
from check_capture import InputError, read_netlist  # noqa: E402

BUFFER_CELL = "sg13g2_buf_1"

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


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawTextHelpFormatter)
    parser.add_argument("fault", choices=["buffer", "scan-swap", "scan-cut"])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--driver")
    parser.add_argument("--scan-in", default="scan_in")
    arguments = parser.parse_args()

    try:
        text = Path(arguments.netlist).read_text()
        design = read_netlist(arguments.netlist)
        if arguments.fault == "buffer":
            if not arguments.driver:
                raise InputError("buffer needs --driver INSTANCE/PIN")
            text = plant_buffer(text, design, arguments.driver)
        else:
            plant = plant_scan_swap if arguments.fault == "scan-swap" else plant_scan_cut
            text = plant(text, design, arguments.scan_in)
        Path(arguments.output).write_text(text)
    except (InputError, OSError) as error:
        print(f"ERROR {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
