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

<img src="doc/images/chip_placed.png" width="360" alt="Placed chip">

The picture is the placed chip of run chip_4 (commit a732ddb): six slices in
two columns facing the spine, the keep-out square at the northeast core
corner, and the pad ring.

## Status

The design is **not signed off**. RTL, reference model, testbench (eleven
runs, all passing on the RTL), constraints by mode and both levels placed on
the designed floorplan are in; the slice is routed to GDS, and the chip has
been routed once (run chip_5, commit 7b254b2) with 19 router violations and
setup misses left, and without its seal ring and fill merged. Mutation
testing reaches 83.3% at the slice against 85%, so it is left out of
continuous integration until its survivors have tests. What is open is
listed below and, with figures, in `signoff/pending`.

The table gives each target against the measured result, with the run that
measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns, 0.25 ns setup uncertainty, 5% OCV | slice: WNS +0.218 ns, hold +0.072 ns, all modes, routed; chip: WNS +0.167 ns placed (func, bist), +2.691 ns (shift) | slice_3 (a82e727), chip_4 (a732ddb) |
| Sustained rate | 5 core cycles per hit + 4 per promotion | 5.000 cycles per hit | bench run test=workload (RTL) |
| Size | about 30,000 cells | 29,424 logic cells at the top level and 2,745 in each slice at the first synthesis with 24 table slots; 16 slots since | chip_1, slice synthesis |
| Core utilization | 53% | 53.0%, placed | chip_4 |
| Die | square | 2.717 mm x 2.717 mm | chip_4 |
| Keep-out | 250 um square, northeast core corner, empty | no cell or supply shape, placed | chip_4 |
| Scan | four chains within 10% | 2,248 to 2,249 flip-flops, 2 lockup latches | chip_4 |
| Receive, transmit, SPI budgets | at the pins | met after placement; transmit window judged after the clock tree | chip_4 |
| Memory test | March C- on all 12 SRAMs, per-macro result over SPI | passes; a planted fault shows as its macro alone | `make check-bist-fault` |
| Static IR drop | 3% per rail (2% chip, 1% slice) | not yet measured | |
| DRC, LVS | clean | slice clean; chip routed with 19 router violations | slice sign-off run, chip_5 (7b254b2) |
| Mutants | 85% caught | slice 83.3% (25 of 30) | `make ci-function CI_CHECKS=mutants` (3b3b244 bench) |

## Test

    make ci

runs what continuous integration runs (`.ci/run` calls it): the sign-off
command's lock, design and bench checks at both levels, the slice
through global placement with an equivalence proof of its placed netlist
against the RTL, the chip through global placement, the early sign-off run
of both placed levels, and the floorplan and scan check
(`scripts/check_floorplan.py`) with a planted fault that it must catch.

`make signoff` rebuilds every level from a clean checkout to GDS and runs the
sign-off command and the project's own checks (`check-capture`,
`check-scan-slice`, `check-scan-chip`, `check-reset-x`, `check-bist-fault` and
their fault targets, and `check-exceptions-fault`, which shows the bench's
assertions on the transmit and select timing exceptions failing on a bad
frame and on a bad transmitter).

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
