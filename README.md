# Mobara-CLS

Mobara-CLS is a density-based hit clusterer for the collection plane of a
liquid-argon TPC. It takes time-sorted hits from 384 wires on a 16-bit
source-synchronous bus, counts each hit's neighbors within a programmable
wire and time radius in six SRAM window banks, grows clusters from hits that
reach a core threshold, and sends each closed cluster that passes an energy
cut as an 8-byte record on an 8-bit bus with a forwarded clock. A sliding
count of records drives an alarm pin, and the registers sit behind an SPI
slave. It is a standalone 72-pad chip in IHP SG13G2 with a 133 MHz core
clock and twelve SRAMs, built as a top level (`mobara_chip`) around six
copies of a hardened slice (`mobara_slice`).

<img src="doc/images/chip_routed.png" width="360" alt="Routed chip">

The picture is the routed chip of run chip_7 (layout of commit 1a18ba3):
six slices in two columns facing the spine, the keep-out square at the
northeast core corner, the pad ring with its bond pads, before the seal
ring and fill are merged.

## Status

The design is **not signed off**. The slice (`mobara_slice`) gives SIGNOFF
PASS (run slice_4). The chip (`mobara_chip`), taken from the frozen RTL
through clock trees, routing, the seal ring and fill to a GDS, gives
SIGNOFF OPEN (run chip_7 with the fill of commit b67fd90): 29 checks pass,
DRC and LVS included, and only the chip's mutant score is open. The
project's flat timing across both levels misses by 0.029 ns. Both open
items stand with their figures in `signoff/pending`. Figures of both
recorded runs are in `runs/signoff.csv`.

**RTL freeze** is declared at commit 1ee3b98. The last two RTL changes
before it each came from a report or a test: the decision's reads of the
replaced slot past bank 5 (the sign-off rtl check, run chip_5) and the
burst alarm's stamp age taken unsigned (a bench probe against the
specification, section 9). Any later RTL change needs such a reason.

**Outline.** From the placed design of run chip_4 the core is 2016.00 by
2014.74 um and the die 2.717 mm square, for 53% utilization as the
specification (section 12.3) defines it. The routed chip of run chip_7
measures 53.7% by the same rule (`make check-routed-floorplan`).

Open at the chip, from run chip_7:

- Flat timing across both levels (`make check-flat-timing`): setup
  -0.029 ns (TNS -0.171 ns) at the slow corner in function and memory-test
  modes, on paths inside the slices from the window capture registers to
  the lane results, which the slice alone meets at +0.218 ns; hold met.
- Mutants at the chip: 80% caught against 85% (control logic 70%, which
  meets its bar); the slice reaches 90%.

Closed at the chip in run chip_7: setup and hold in every mode at every
corner (+0.378 / +0.125 ns with the slices' timing views), electrical
limits, clocks, crossings, antennas, routing layers, the power grid, IR drop
and power, gate-level simulation from random starts, equivalence with the
synthesized netlist and with the RTL, DRC with seal ring and fill, LVS, the
floorplan and scan targets on the routed chip, the scan flush of all four
chains, the board-timing report and the electromigration check.

The table gives each target against the measured result, with the run that
measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns, 0.25 ns setup uncertainty, 5% OCV | slice: WNS +0.218 ns, hold +0.072 ns; chip: WNS +0.378 ns, hold +0.125 ns, every mode and corner (sign-off, slices by their views); flat across both levels: -0.029 ns | slice_4, chip_7 |
| Sustained rate | 5 core cycles per hit + 4 per promotion | 5.000 cycles per hit | bench run test=workload |
| Size | about 30,000 cells | 29,424 logic cells at the top level and 2,745 in each slice at the first synthesis with 24 table slots; 16 slots since | chip_1, slice synthesis |
| Core utilization | 53% | 53.7%, routed | chip_7 |
| Die | square | 2.717 mm x 2.717 mm | chip_4, chip_7 |
| Keep-out | 250 um square, northeast core corner, empty | no cell, wire or supply shape, routed | chip_7 |
| Scan | four chains within 10% | 2,248 to 2,249 flip-flops, 2 lockup latches; all four flushed on the routed netlist | chip_7 |
| Transmit window | within 1.2 ns of tx_clk at the pins, 10 pF | margin 0.346 ns (slow), 0.575 ns (fast) | chip_7, `make check-board-timing` |
| Receive window | valid 2.0 ns either side of rx_clk | setup margin 1.073 ns, hold 1.011 ns (slow) | chip_7 |
| Memory test | March C- on all 12 SRAMs, per-macro result over SPI | passes; a planted fault shows as its macro alone | `make check-bist-fault` |
| Static IR drop | 3% per rail (2% chip, 1% slice) | chip 0.84% (10.0 mV), slice 0.056% | chip_7, slice_4 |
| Electromigration | DC limits of the technology | worst 0.25 of the limit (chip Metal1) | `make check-em` |
| DRC, LVS | clean | clean at both levels, chip with seal ring and fill | slice_4, chip_7 |
| Coverage | 90% of lines and branches | slice 99.2% / 97.9%, chip 99.5% / 97.4% | slice_4, chip_7 |
| Mutants | 85% caught | slice 90%, chip 80% (open) | slice_4, chip_7 |

## Test

    make ci

runs what continuous integration runs (`.ci/run` calls it): the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
the slice through global placement with an equivalence proof of its placed
netlist against the RTL, the chip through global placement, the early
sign-off run of both placed levels, and the floorplan and scan check
(`scripts/check_floorplan.py`) with a planted fault that it must catch.

`make signoff` rebuilds every level from a clean checkout to GDS, with the
chip's seal ring and fill (`make chip-gds`), runs the sign-off command at
each level and then the project's own checks, each but the routed
floorplan check with a fault target that shows it failing on a bad input
(the floorplan check's own fault runs in CI on the placed slice): the SRAM read-data check
(`check-capture`), the scan flush of each level, the four-state reset
check, the memory test with a planted fault, the bench's timing-exception
assertions, the routed floorplan check, flat timing across both levels,
the board-timing report and the electromigration check. `make handoff`
collects the GDS, LEF, Liberty, netlist, SPEF and SDC of each level.

## Tools

The project needs the sign-off command `signoff`, whose SIGNOFF PASS alone
counts as sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
OpenROAD-flow-scripts and the IHP SG13G2 PDK with its SRAM and I/O
libraries.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/`, `tests/` | reference model, chip testbench, own checks and their inputs |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, pad ring, power grid, scan, clock tree and stage scripts |
| `tools/` | tool layer: make include, synthesis scripts, tool notes |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
