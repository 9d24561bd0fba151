#!/usr/bin/env python3
# ============================================================================
# scan_patterns.py : scan capture patterns and their netlist checks
# ============================================================================
"""Usage:
  scan_patterns.py stimulus LEVEL --netlist TOP.v [--slice SLICE.v] --read-data-flops N
                   --patterns N --seed S --out FILE
  scan_patterns.py patterns --stimulus FILE --response FILE --out FILE
  scan_patterns.py structure LEVEL --netlist TOP.v [--slice SLICE.v] --read-data-flops N --patterns FILE

stimulus traces the chains of the unbroken netlist, finds the bits without a
defined capture response and draws the loads and inputs. patterns joins the
reference simulation's response to them and writes the pattern file.
structure holds a netlist under test to the masks that the pattern file
rests on.

Exit status 0 on success, 1 when a check fails, 2 when an input is missing
or unreadable.
"""

import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

# The shared reader stays out of a bytecode cache in the source tree.
sys.dont_write_bytecode = True
from check_capture import InputError, read_netlist  # noqa: E402

# ---------------------------------------------------------------- levels
# Pins as the tester drives and strobes them, vectors most significant bit
# first. The testbench holds the same lists.
LEVELS = {
    "chip": {
        "design": "mobara_chip",
        "chains": 4,
        "inputs": [("rx_data", 16), ("rx_valid", 1), ("rx_first", 1), ("xoff", 1),
                   ("spi_cs_n", 1), ("spi_mosi", 1)],
        "outputs": [("tx_clk", 1), ("tx_data", 8), ("tx_valid", 1), ("tx_first", 1),
                    ("alarm", 1), ("spi_miso", 1)],
        "held": {"clk": "clock", "rst_n": "tester", "test_mode": "1", "scan_en": "tester",
                 "rx_clk": "0", "spi_sclk": "0"},
        "unknown_outputs": ["spi_miso"],
        "falling_flops": 1,
    },
    "slice": {
        "design": "mobara_slice",
        "chains": 1,
        "inputs": [("cfg_time_radius", 8), ("cfg_core_threshold", 4), ("cfg_epoch", 2),
                   ("sweep_start", 1), ("cmd_valid", 1), ("cmd_rescan", 1), ("cmd_own", 1),
                   ("cmd_index", 6), ("cmd_tick", 16), ("cmd_epoch", 2), ("cmd_self_slot", 3),
                   ("cmd_self_valid", 1), ("cmd_hit", 32), ("cmd_issue", 1), ("dec_valid", 1),
                   ("dec_border", 1), ("dec_self", 1), ("dec_slot", 5), ("dec_core", 1),
                   ("dec_count", 4), ("bist_en", 1), ("bist_write", 1), ("bist_read", 1),
                   ("bist_addr", 8), ("bist_data", 1), ("bist_clear", 1)],
        "outputs": [("sweep_busy", 1), ("lane_valid", 1), ("lane_nbr", 2), ("lane_core", 2),
                    ("lane_prom", 2), ("lane_labeled", 2), ("lane_slot", 10), ("lane_charge", 24),
                    ("lane_tick", 32), ("lane_self", 2), ("lane_evict", 2), ("own_ptr_valid", 1),
                    ("own_ptr", 3), ("bist_fail_window", 1), ("bist_fail_state", 1)],
        "held": {"clk": "clock", "rst_n": "tester", "test_mode": "1", "scan_en": "tester"},
        "unknown_outputs": [],
        "falling_flops": 0,
    },
}

SCAN_FLOP    = re.compile(r"sg13g2_sdf")
LOCKUP       = re.compile(r"sg13g2_dll")
PASS_CELLS   = [(re.compile(r"sg13g2_(buf|dlygate)"), "A", ("X",), False),
                (re.compile(r"sg13g2_inv"), "A", ("Y",), True),
                (re.compile(r"sg13g2_IOPadIn$"), "pad", ("p2c",), False),
                (re.compile(r"sg13g2_IOPadOut"), "c2p", ("pad",), False)]
READ_DATA    = re.compile(r"^[AB]_DOUT\[\d+\]$")
# Synthesis names a register by its kind, and a falling-edge one has _N after DFF.
FALLING_NAME = re.compile(r"\$_S?DFFE?_N")
SLICE_MASTER = "mobara_slice"


def bits(pins):
    names = []
    for name, width in pins:
        names += [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    return names


def pin_list(pins):
    return " ".join(name if width == 1 else f"{name}[{width - 1}:0]" for name, width in pins)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


# ============================================================================
# Netlist
# ============================================================================

def follow(design, net, inverted=False):
    """Chain elements, ports and other loads behind a net, through buffers, inverters and pads."""
    found, queue, seen = [], [(net, inverted)], set()
    while queue:
        net, inverted = queue.pop(0)
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design.nets.get(net, []):
            master = design.masters.get(inst, "")
            passed = False
            for pattern, input_pin, output_pins, inverts in PASS_CELLS:
                if pattern.match(master) and pin == input_pin:
                    queue += [(design.pin_nets.get((inst, output)), inverted ^ inverts) for output in output_pins]
                    passed = True
                elif pattern.match(master) and pin in output_pins:
                    passed = True
            if not passed:
                found.append((inst, pin, master, inverted))
    return found


def trace_chain(design, scan_in, scan_out, slice_chain=None):
    """Flip-flops from scan_in to scan_out, as (name, inverted), with a slice's chain spliced in."""
    chain = []
    net, inverted = scan_in, False
    for _ in range(len(design.masters) + 1):
        stages = [(inst, pin, master, inv) for inst, pin, master, inv in follow(design, net, inverted)
                  if (pin == "SCD" and SCAN_FLOP.match(master)) or (pin == "D" and LOCKUP.match(master))
                  or (pin == "scan_in" and master == SLICE_MASTER)
                  or (inst == "PIN" and pin.startswith("scan_out"))]
        if len(stages) != 1:
            raise InputError(f"the chain from {scan_in} has {len(stages)} next stages behind {net}: "
                             + ", ".join(f"{inst}/{pin}" for inst, pin, _, _ in stages))
        inst, pin, master, inverted = stages[0]
        if inst == "PIN":
            if pin != scan_out:
                raise InputError(f"the chain from {scan_in} ends at {pin}, not {scan_out}")
            return chain, inverted
        if master == SLICE_MASTER:
            if slice_chain is None:
                raise InputError(f"the chain from {scan_in} enters {inst} without the slice netlist")
            chain += [(f"{inst}/{name}", inverted ^ inner) for name, inner in slice_chain[0]]
            inverted ^= slice_chain[1]
            net = design.pin_nets.get((inst, "scan_out"))
        else:
            if SCAN_FLOP.match(master):
                chain.append((inst, inverted))
            net = design.pin_nets.get((inst, "Q"))
    raise InputError(f"the chain from {scan_in} does not end")


def read_data_flops(design, prefix=""):
    """Flip-flops whose data pin a macro's read data output drives, with no cell between."""
    flops = {}
    for inst, master in design.masters.items():
        if not SCAN_FLOP.match(master):
            continue
        net = design.pin_nets.get((inst, "D"))
        drivers = [(driver, pin) for driver, pin in design.nets.get(net, [])
                   if design.masters.get(driver, "").startswith("RM_") and READ_DATA.match(pin)]
        if drivers:
            flops[prefix + inst] = f"{prefix}{drivers[0][0]}/{drivers[0][1]}"
    return flops


def read_level(level, netlist, slice_netlist):
    """Design, chains, read data flip-flops and falling-edge flip-flops of a level."""
    settings = LEVELS[level]
    design = read_netlist(netlist)
    slice_design = read_netlist(slice_netlist) if slice_netlist else None
    slice_chain = trace_chain(slice_design, "scan_in", "scan_out") if slice_design else None

    if settings["chains"] == 1:
        ports = [("scan_in", "scan_out")]
    else:
        ports = [(f"scan_in[{index}]", f"scan_out[{index}]") for index in range(settings["chains"])]
    chains = [trace_chain(design, scan_in, scan_out, slice_chain) for scan_in, scan_out in ports]

    masked = read_data_flops(design)
    slices = sorted(inst for inst, master in design.masters.items() if master == SLICE_MASTER)
    if slices and slice_design is None:
        raise InputError(f"{netlist} holds {len(slices)} slices: give the slice netlist")
    for inst in slices:
        masked.update(read_data_flops(slice_design, inst + "/"))

    falling = sorted(inst for inst, master in design.masters.items()
                     if SCAN_FLOP.match(master) and FALLING_NAME.search(inst))
    if slice_design:
        falling += [f"{inst}/{name}" for inst in slices for name, master in slice_design.masters.items()
                    if SCAN_FLOP.match(master) and FALLING_NAME.search(name)]
    return design, ports, chains, masked, falling


def check_falling_fanout(design, flop, successor):
    """The falling-edge flop may reach the spi_miso pad and its chain successor's scan input alone."""
    problems = []
    reached = []
    for inst, pin, master, _ in follow(design, design.pin_nets.get((flop, "Q"))):
        if inst == flop:
            continue
        if inst == "PIN" and pin == "spi_miso":
            reached.append("spi_miso")
        elif inst == successor and pin == "SCD":
            reached.append("successor")
        else:
            problems.append(f"{inst}/{pin} ({master or 'port'})")
    for end in ("spi_miso", "successor"):
        if end not in reached:
            problems.append(f"no path to {end if end == 'spi_miso' else successor + '/SCD'}")
    return problems


# ============================================================================
# Pattern file
# ============================================================================

def read_records(path):
    """Lines of a stimulus, response or pattern file as word lists, comments left out."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    return [line.split() for line in lines if line.strip() and not line.startswith("#")]


def chain_cells(records):
    """Cells of each chain by bit, and the masked bits, from a stimulus or pattern file."""
    cells, masks = {}, {}
    for words in records:
        if words[0] == "cell":
            cells.setdefault(int(words[1]), {}).setdefault(int(words[2]), []).append(words[3])
        elif words[0] == "mask":
            masks[(int(words[1]), int(words[2]))] = (words[3], " ".join(words[4:]))
    return cells, masks


def write_stimulus(arguments):
    settings = LEVELS[arguments.level]
    design, ports, chains, masked, falling = read_level(arguments.level, arguments.netlist, arguments.slice)
    failures = 0

    # masks
    print(f"scan_patterns: {len(masked)} read data capture flip-flops behind the SRAM macros, "
          f"{arguments.read_data_flops} expected")
    if len(masked) != arguments.read_data_flops:
        failures += 1
    print(f"scan_patterns: falling-edge flip-flops {', '.join(falling) or 'none'}")
    if len(falling) != settings["falling_flops"]:
        print(f"FAIL  {len(falling)} falling-edge flip-flops, {settings['falling_flops']} expected")
        failures += 1

    # Bit k of a load or unload belongs to the k-th rising-edge flip-flop
    # counted back from scan_out. A falling-edge flip-flop passes on its
    # predecessor's bit within the same cycle, so it shares that bit.
    cell_lines, mask_lines, lengths, flop_count = [], [], [], 0
    loadable = []
    for index, (chain, inverted_out) in enumerate(chains):
        rising = [name for name, _ in chain if name not in falling]
        length = len(rising)
        lengths.append(length)
        flop_count += len(chain)
        bit_of = {}
        position = length
        for name, _ in chain:
            if name in falling:
                bit_of[name] = position
            else:
                position -= 1
                bit_of[name] = position
        inverted = [name for name, parity in chain if parity]
        if inverted or inverted_out:
            print(f"scan_patterns: chain {index} inverts ahead of {len(inverted)} flip-flops "
                  f"and {'an odd' if inverted_out else 'an even'} number of times in all")
        for name, _ in chain:
            cell_lines.append(f"cell {index} {bit_of[name]} {name}")
            if name in falling:
                predecessor = chain[[entry[0] for entry in chain].index(name) - 1][0]
                mask_lines.append(f"mask {index} {bit_of[name]} {name} falling-edge register, in place of "
                                  f"{predecessor}")
            elif name in masked:
                mask_lines.append(f"mask {index} {bit_of[name]} {name} read data of {masked[name]}")
                continue
            if name not in falling:
                loadable.append((index, bit_of[name]))
        print(f"scan_patterns: chain {index} from {ports[index][0]} to {ports[index][1]}, "
              f"{len(chain)} flip-flops, {length} shift cycles")

    # falling-edge flip-flop
    for name in falling:
        chain_index = next(index for index, (chain, _) in enumerate(chains) if name in [entry[0] for entry in chain])
        names = [entry[0] for entry in chains[chain_index][0]]
        successor = names[names.index(name) + 1] if names.index(name) + 1 < len(names) else None
        problems = check_falling_fanout(design, name, successor) if successor else ["it ends its chain"]
        for problem in problems:
            print(f"FAIL  {name} reaches {problem}")
        failures += len(problems)

    # Spare flip-flops stand outside the chains, every input tied low.
    all_flops = sum(1 for inst, master in design.masters.items()
                    if SCAN_FLOP.match(master) and not inst.startswith("spare_"))
    if arguments.slice:
        slice_flops = sum(1 for master in read_netlist(arguments.slice).masters.values() if SCAN_FLOP.match(master))
        all_flops += slice_flops * sum(1 for master in design.masters.values() if master == SLICE_MASTER)
    print(f"scan_patterns: {flop_count} flip-flops on the chains, {all_flops} in the netlist")
    if flop_count != all_flops:
        failures += 1

    # Pattern 0 is random, pattern 1 its complement, so that every
    # flip-flop is loaded with both values. Pattern 2 holds rst_n low over
    # its last shift edge and the capture edge.
    rng = random.Random(arguments.seed)
    loaded = {}
    input_width = len(bits(settings["inputs"]))
    lines = []
    for pattern in range(arguments.patterns):
        if pattern == 1:
            loads = ["".join("1" if bit == "0" else "0" for bit in load) for load in first_loads]
        else:
            loads = ["".join(rng.choice("01") for _ in range(length)) for length in lengths]
        if pattern == 0:
            first_loads = loads
        lines.append(f"pattern {pattern}")
        lines.append(f"reset {1 if pattern == 2 else 0}")
        lines += [f"load {index} {load}" for index, load in enumerate(loads)]
        lines.append("apply " + "".join(rng.choice("01") for _ in range(input_width)))
        for index, load in enumerate(loads):
            for position, value in enumerate(load):
                loaded.setdefault((index, position), set()).add(value)
    both = sum(1 for key in loadable if loaded.get(key) == {"0", "1"})
    print(f"scan_patterns: {both} of {len(loadable)} unmasked flip-flops loaded with both values")
    if both != len(loadable):
        failures += 1

    header = [f"level {settings['design']}",
              f"netlist {Path(arguments.netlist).name} {digest(arguments.netlist)}"]
    if arguments.slice:
        header.append(f"netlist {Path(arguments.slice).name} {digest(arguments.slice)}")
    header.append(f"chains {len(chains)}")
    header += [f"chain {index} {ports[index][0]} {ports[index][1]} {len(chain)} {lengths[index]}"
               for index, (chain, _) in enumerate(chains)]
    header.append(f"shift {max(lengths)}")
    header.append(f"inputs {pin_list(settings['inputs'])}")
    header.append(f"outputs {pin_list(settings['outputs'])}")
    header.append(f"unknown_outputs {' '.join(settings['unknown_outputs']) or '-'}")
    header.append(f"masks {len(mask_lines)}")
    header.append(f"patterns {arguments.patterns}")
    Path(arguments.out).write_text("\n".join(header + cell_lines + mask_lines + lines) + "\n")
    return 1 if failures else 0


def write_patterns(arguments):
    records = read_records(arguments.stimulus)
    response = read_records(arguments.response)
    cells, masks = chain_cells(records)
    fields = {words[0]: words[1:] for words in records if words[0] not in ("cell", "mask", "chain", "netlist")}
    outputs = bits([(re.sub(r"\[.*", "", name), int(re.search(r"\[(\d+):", name).group(1)) + 1 if "[" in name else 1)
                    for name in fields["outputs"]])
    unknown = set(fields["unknown_outputs"]) - {"-"}
    failures = 0

    expected = {}
    unloads = {}
    for words in response:
        if words[0] == "expect":
            expected[int(words[1])] = words[2]
        elif words[0] == "unload":
            unloads[(int(words[1]), int(words[2]))] = words[3]
    patterns = int(fields["patterns"][0])
    chains = int(fields["chains"][0])
    lengths = [int(words[5]) for words in records if words[0] == "chain"]

    # Unknown values in the reference are allowed at masked bits and unknown outputs only.
    masked_bits = 0
    for pattern in range(patterns):
        if pattern not in expected or any((pattern, index) not in unloads for index in range(chains)):
            print(f"FAIL  the reference response lacks pattern {pattern}")
            return 1
        values = list(expected[pattern])
        if len(values) != len(outputs):
            print(f"FAIL  pattern {pattern}: {len(values)} outputs in the response, {len(outputs)} expected")
            return 1
        for position, name in enumerate(outputs):
            if re.sub(r"\[.*", "", name) in unknown:
                values[position] = "X"
            elif values[position] not in "01":
                print(f"FAIL  pattern {pattern}: output {name} is {values[position]} in the reference")
                failures += 1
        expected[pattern] = "".join(values)
        for index in range(chains):
            values = list(unloads[(pattern, index)])
            if len(values) != lengths[index]:
                print(f"FAIL  pattern {pattern} chain {index}: {len(values)} unload bits, {lengths[index]} expected")
                return 1
            for position, value in enumerate(values):
                if (index, position) in masks:
                    values[position] = "X"
                    masked_bits += 1
                elif value not in "01":
                    print(f"FAIL  pattern {pattern} chain {index} bit {position} "
                          f"({' '.join(cells[index][position])}) is {value} in the reference")
                    failures += 1
            unloads[(pattern, index)] = "".join(values)

    # Each pattern's expected outputs and unloads follow its loads and inputs.
    body = []
    for words in records:
        if words[0] == "unknown_outputs":
            continue
        body.append(" ".join(words))
        if words[0] == "apply":
            pattern = int(current)
            body.append(f"expect {expected[pattern]}")
            body += [f"unload {index} {unloads[(pattern, index)]}" for index in range(chains)]
        elif words[0] == "pattern":
            current = words[1]

    header = pattern_header(fields, records, masks, lengths, patterns)
    Path(arguments.out).write_text("\n".join(header + body) + "\n")
    compared = patterns * (sum(lengths) + len(outputs)) - masked_bits - patterns * sum(
        1 for name in outputs if re.sub(r"\[.*", "", name) in unknown)
    print(f"scan_patterns: {patterns} patterns, {compared} bits to compare, {masked_bits} unload bits masked, "
          f"{len(masks)} masked bits a pattern, written to {arguments.out}")
    return 1 if failures else 0


def pattern_header(fields, records, masks, lengths, patterns):
    design = fields["level"][0]
    chains = [words for words in records if words[0] == "chain"]
    reasons = {}
    for key, (name, reason) in masks.items():
        kind = "read data" if reason.startswith("read data") else "falling edge"
        reasons[kind] = reasons.get(kind, 0) + 1
    lines = [
        f"# {design}.patterns : scan capture patterns",
        "#",
        "# Written from the unbroken routed netlist, simulated without delays:",
    ]
    lines += [f"#   {words[1]} (sha256 {words[2]})" for words in records if words[0] == "netlist"]
    lines += [
        "#",
        "# Clocking",
        "#   clk period 40 ns, rising edge at 0 ns, falling edge at 20 ns of each cycle.",
        "#   Inputs change between 4 ns and 30 ns after a rising edge, and outputs are",
        "#   strobed 30 ns after it. test_mode is held at 1 throughout.",
        f"#   Held pins: {', '.join(f'{pin} {value}' for pin, value in LEVELS[level_of(design)]['held'].items() if value not in ('clock', 'tester'))}",
        "#",
        "# Sequence of each pattern",
        f"#   1. shift   {max(lengths)} cycles with scan_en 1. In each cycle the next load bit",
        "#              is driven on every scan_in and the previous pattern's next unload",
        "#              bit is strobed on every scan_out. rst_n is 1, except in the last",
        "#              shift cycle of a pattern whose reset is 1, where it falls to 0.",
        "#              The last shift edge then finds every clear active: registers",
        "#              with a reset hold their cleared value, and a register behind one",
        "#              in its chain takes that value in place of its load bit.",
        "#   2. setup   1 cycle: scan_en 0 and the pattern's inputs applied. rst_n holds",
        "#              its value from the last shift cycle and must not change here:",
        "#              through the clears and the logic behind them it reaches registers",
        "#              without a reset up to 11.7 ns after it falls (slow corner).",
        "#   3. capture the rising edge that ends the setup cycle.",
        "#   4. The cycle after the capture edge is the next pattern's first shift cycle.",
        "#              scan_en and rst_n return to 1 in it, and the expected outputs and",
        "#              unload bit 0 are strobed in it. The inputs hold until the next",
        "#              setup cycle.",
        "#   After the last pattern, one more shift phase with 0 loaded unloads it.",
        "#",
        "# Chains",
    ]
    lines += [f"#   chain {words[1]}: {words[2]} to {words[3]}, {words[4]} flip-flops, {words[5]} shift cycles"
              for words in chains]
    lines += [
        "#   A chain shorter than the shift phase is loaded with 0 ahead of its load bits,",
        "#   and only the first bits of its unload, as many as it has cycles, are compared.",
        "#",
        "# Bit order",
        "#   Character k of a load is the k-th bit shifted in. Character k of an unload",
        "#   is the k-th bit strobed out, the first one ahead of the first shift edge.",
        "#   Bit k of a load and bit k of an unload belong to the same flip-flop, listed",
        "#   in the cell lines ('cell CHAIN BIT NAME', in chain order from scan_in).",
        "#   A slash separates a slice instance from the cell inside it.",
        "#   Input and output characters follow the inputs and outputs lines, vectors",
        "#   most significant bit first.",
        "#",
        f"# Masked bits ({len(masks)} in each pattern, 'mask CHAIN BIT NAME REASON', X in every unload)",
    ]
    if "read data" in reasons:
        lines += [f"#   {reasons['read data']} read data capture registers behind the SRAM macros. Shifting",
                  "#   drives the macros' enables at random, so their contents are unknown."]
    if "falling edge" in reasons:
        lines += [f"#   {reasons['falling edge']} falling-edge spi_miso register. It takes its predecessor's bit or",
                  "#   its own data input, as the tester's scan_en timing decides, so it has no load",
                  "#   bit of its own, its unload bit is X, and the spi_miso output is X in every",
                  "#   pattern. Its predecessor's captured value is not observed."]
    lines += [
        "#",
        "# Pattern records",
        "#   pattern N, reset 0|1, load CHAIN BITS, apply INPUTS, expect OUTPUTS,",
        "#   unload CHAIN BITS. X in expect or unload is not compared.",
        "#",
    ]
    return lines


def level_of(design):
    return next(level for level, settings in LEVELS.items() if settings["design"] == design)


def check_structure(arguments):
    settings = LEVELS[arguments.level]
    records = read_records(arguments.patterns)
    cells, masks = chain_cells(records)
    design = read_netlist(arguments.netlist)
    failures = 0

    masked = read_data_flops(design)
    slices = sorted(inst for inst, master in design.masters.items() if master == SLICE_MASTER)
    if slices:
        if not arguments.slice:
            raise InputError(f"{arguments.netlist} holds {len(slices)} slices: give the slice netlist")
        slice_design = read_netlist(arguments.slice)
        for inst in slices:
            masked.update(read_data_flops(slice_design, inst + "/"))
    print(f"scan_patterns: {len(masked)} read data capture flip-flops behind the SRAM macros, "
          f"{arguments.read_data_flops} expected")
    if len(masked) != arguments.read_data_flops:
        failures += 1
    listed = {name for name, reason in masks.values() if reason.startswith("read data")}
    if set(masked) != listed:
        print(f"FAIL  {len(set(masked) ^ listed)} read data flip-flops differ from the pattern file's masks")
        failures += 1

    # The falling-edge register's successor is the next cell of its chain in the pattern file.
    order = {}
    for words in records:
        if words[0] == "cell":
            order.setdefault(int(words[1]), []).append(words[3])
    falling = [name for name, reason in masks.values() if reason.startswith("falling-edge")]
    if len(falling) != settings["falling_flops"]:
        print(f"FAIL  {len(falling)} falling-edge registers in the pattern file, {settings['falling_flops']} expected")
        failures += 1
    for name in falling:
        chain = next(names for names in order.values() if name in names)
        successor = chain[chain.index(name) + 1] if chain.index(name) + 1 < len(chain) else None
        if "/" in name or name not in design.masters:
            print(f"FAIL  {name} is not a cell of {arguments.netlist}")
            failures += 1
            continue
        problems = check_falling_fanout(design, name, successor) if successor else ["it ends its chain"]
        for problem in problems:
            print(f"FAIL  {name} reaches {problem}")
        failures += len(problems)
        if not problems:
            print(f"scan_patterns: {name} reaches the spi_miso pad and the scan input of {successor} alone, "
                  "through buffers and inverters")
    return 1 if failures else 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawTextHelpFormatter)
    parser.add_argument("step", choices=["stimulus", "patterns", "structure"])
    parser.add_argument("level", nargs="?", choices=sorted(LEVELS))
    parser.add_argument("--netlist")
    parser.add_argument("--slice")
    parser.add_argument("--read-data-flops", type=int)
    parser.add_argument("--patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stimulus")
    parser.add_argument("--response")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        if arguments.step == "stimulus":
            arguments.patterns = int(arguments.patterns)
            status = write_stimulus(arguments)
        elif arguments.step == "patterns":
            status = write_patterns(arguments)
        else:
            status = check_structure(arguments)
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"ERROR {error}")
        return 2
    print(f"scan_patterns: {arguments.step} {'passed' if status == 0 else 'FAILED'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
