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

The picture is the routed chip of run chip_8 (layout of commit a93eb57),
drawn by `make picture`: six slices in two columns facing the spine, the
keep-out square at the northeast core corner, the pad ring with its bond
pads, before the seal ring and fill are merged.

## Status

Both levels are **signed off**. The slice (`mobara_slice`, run slice_5,
layout of commit 3211d4c) and the chip (`mobara_chip`, run chip_8, layout
of commit a93eb57, with the seal ring and fill) each give SIGNOFF PASS on
every check of the sign-off command, in every mode (func, shift, bist) and
at the slow, typical and fast corners. Nothing is open, so there is no
`signoff/pending`. Both runs were made with `--record`, and their figures
are in `runs/signoff.csv` as of commit cd27222. A second whole run of each
level on the same layouts, at commit 9a99af0, compared its figures with
that record and gave SIGNOFF PASS again (slice 29 checks, chip 31, record
included). The figures below come from those runs and from the project's
own checks on the same layouts.

**RTL freeze** is declared at commit 1ee3b98. The last two RTL changes
before it each came from a report or a test: the decision's reads of the
replaced slot past bank 5 (the sign-off rtl check, run chip_5) and the
burst alarm's stamp age taken unsigned (a bench probe against the
specification, section 9). No RTL has changed since.

**Outline.** From the placed design of run chip_4 the core is 2016.00 by
2014.74 um and the die 2.717 mm square, for 53% utilization as the
specification (section 12.3) defines it. The die's sides are goals of the
chip's sign-off configuration. The routed chip of run chip_8 measures 53.8%
by the same rule (`make check-routed-floorplan`).

**Since run chip_7.** The slice's input budgets were 1.5 to 4.5 ns, while
flat timing of the routed chip found the spine's command, decision and
reset signals arriving 0.9 to 3.7 ns later (runs/slice_5.rst). The slice is
now laid out against the measured arrivals plus about 0.3 ns
(specification, section 15), and the chip repairs setup with a 0.15 ns
margin, since sign-off times wires at 1.12 times the flow's RC. Three new
bench cases raised the chip's mutant score from 80% to 90%. The flat timing
check had read a later revision of the cell Liberty than layout and
sign-off; it now reads the same one.

Known weaknesses, none of which the sign-off command fails:

- The kit ships the cell Liberty twice. Layout and sign-off use the layout
  platform's revision 0.1.3. With the kit's revision 0.1.4 in its place,
  flat timing of run chip_8 misses by 0.046 ns (TNS 0.277 ns) at the slow
  corner, inside four slices (`probe_stage` to the write buffer); the fast
  corner meets.
- Three of the chip's 30 mutants survive: the memory test's fail flag of
  slice 5 held clear (only a macro that really fails could show it, and
  the sign-off bench runs the kit's SRAM models), a bit of the decision's
  centre-column sum that only a bank above 5 could reach, and a
  cluster-table read of a free slot. The memory test with a stuck bit runs
  in the project's own check instead (`make check-bist-fault`). The bank
  bound is proved on the spine for every input (`make check-survivors`,
  [formal/README.rst](formal/README.rst)). The free-slot rule is not
  proved: an assertion bound into the table checks it in every bench case
  of the project's own check (`make check-table-assertion`), though not in
  the sign-off bench, which refuses a bind.
- The design rule check leaves out 978 markers of the pad rules
  (Pad.fR_*) inside the kit's bond pad and I/O cells, where each bond pad
  meets its cell.
- The flow's own SPEF puts 1.5 to 1.9 pF on each bond pad's port net, so
  the flat and board checks read the sign-off extraction instead.

The table gives each target against the measured result, with the run that
measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns, 0.25 ns setup uncertainty, 5% OCV | slice: WNS +0.141 ns, hold +0.078 ns; chip: WNS +0.288 ns, hold +0.091 ns, every mode and corner (sign-off, slices by their views); flat across both levels: +0.141 ns, hold +0.080 ns | slice_5, chip_8 |
| Sustained rate | 5 core cycles per hit + 4 per promotion | 5.000 cycles per hit | bench run test=workload |
| Size | about 30,000 cells | 29,424 logic cells at the top level and 2,745 in each slice at the first synthesis with 24 table slots; with 16 slots, 29,329 and 2,601 (44,935 in all) | chip_1, chip_8, slice_5 |
| Core utilization | 53% | 53.8%, routed | chip_8 |
| Die | square | 2.717 mm x 2.717 mm | chip_4, chip_8 |
| Keep-out | 250 um square, northeast core corner, empty | no cell, wire or supply shape, routed | chip_8 |
| Scan | four chains within 10% | 2,248 to 2,249 flip-flops, 2 lockup latches; all four flushed on the routed netlist | chip_8 |
| Transmit window | within 1.2 ns of tx_clk at the pins, 10 pF | margin 0.358 ns (slow), 0.612 ns (fast) | chip_8, `make check-board-timing` |
| Receive window | valid 2.0 ns either side of rx_clk | setup margin 1.479 ns, hold 1.004 ns (slow) | chip_8, `make check-board-timing` |
| Memory test | March C- on all 12 SRAMs, per-macro result over SPI | passes; a planted fault shows as its macro alone | `make check-bist-fault` |
| Static IR drop | 3% per rail (2% chip, 1% slice) | chip 0.83% (10.0 mV), slice 0.045% | chip_8, slice_5 |
| Electromigration | DC limits of the technology | worst 0.25 of the limit (chip Metal1) | chip_8, `make check-em` |
| DRC, LVS | clean | clean at both levels, chip with seal ring and fill | slice_5, chip_8 |
| Coverage | 90% of lines and branches | slice 99.2% / 97.9%, chip 99.5% / 97.7% | slice_5, chip_8 |
| Mutants | 85% caught | slice 90% (control 80%), chip 90% (control 75%) | slice_5, chip_8 |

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
collects the GDS, LEF, Liberty, netlist, SPEF and SDC of each level, with
the board-timing, memory-test and scan logs, a README and a manifest, in
`build/handoff`, and fails on any view or log that is missing.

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
| `formal/` | property proofs of the RTL |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, pad ring, power grid, scan, clock tree and stage scripts |
| `tools/` | tool layer: make include, synthesis scripts, tool notes |
| `signoff/` | sign-off configurations, locked limits, open items when there are any |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
