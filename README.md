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

The picture is the routed chip of release 1.6 (runs/release_1_6.rst),
drawn by `make picture`: six slices
in two columns facing the spine, the keep-out square at the northeast core
corner, the pad ring with its bond pads, before the seal ring and fill are merged.

## Status

**Release 1.6** is commit 4819297. It changes the chip's layout alone,
with the RTL, constraints, pins, rates, board interface and slice of
release 1.5:

1. The core ring's VDD and VSS lines, 10 um wide on TopMetal1 and
   TopMetal2, stand 5.0 um apart, as the kit's rule TM2.bR asks beside a
   TopMetal2 line wider than 5.0 um over a run of more than 50 um (design
   review, finding 57). At release 1.5 they stood 3.0 um apart and broke
   the rule along the south and north sides of the core, at (1358.40,
   337.04) and (1358.40, 2380.78). The kit's deck runs the rule in the
   sign-off command but marks no pair of wide lines side by side, so the
   chip's sign-off now also runs an own deck of it
   (`signoff/rules/topmetal2_wide_space.drc`, items
   `own/topmetal2_wide_space/TM2.bR`), which marks both places on release
   1.5's layout and none on release 1.6's; `make check-deck-cases` holds
   it to six drawn layouts of known answer.
2. The eleven transmit registers take their clock from one buffer and
   subtree of their own (finding 58). The first layout with the wider ring
   put two of them on a clock branch 0.54 ns later than the tx_clk
   divider, which left 0.057 ns of the transmit window at sign-off and
   missed it by 0.005 ns in flat timing with the kit's later cell Liberty.

From a clean clone of 4819297 with an empty build folder, the flow built
both levels, and the sign-off command judged them regular (with
`--record`) and at the release bars: the slice and the chip give SIGNOFF
PASS in both runs (slice 28 and 29 checks, chip 31 and 32), so release 1.6
is signed off. Every own check of `make signoff` passed, each fault
target failing on its planted fault, except the own deck's drawn cases
(`check-deck-cases`), whose script could not run in the release clone for
a path defect; mended at commit 10ac6cc, it answers all six cases. `make
handoff` collected 47 files. The run, its report lines and the figures
before and after are in
[runs/release_1_6.rst](runs/release_1_6.rst), and the records in
`runs/signoff.csv`.

| Figure | Release 1.5 | Release 1.6 |
|---|---|---|
| chip verdict, regular / release | PASS / PASS | PASS / PASS |
| slice verdict, regular / release | PASS / PASS | PASS / PASS (same layout) |
| TopMetal2 space beside wide lines (own deck) | 2 places | none |
| chip setup / hold (slow / fast) | +0.338 / +0.102 ns | +0.478 / +0.094 ns |
| flat timing, platform / kit's later Liberty, setup | +0.338 / +0.064 ns | +0.360 / +0.064 ns |
| flat timing, platform / kit's later Liberty, hold | +0.078 / +0.018 ns | +0.078 / +0.036 ns |
| transmit window, late / early margin (slow) | +0.458 / +0.473 ns | +0.479 / +0.482 ns |
| chip power, steady window (goal at most 78.33 mW) | 73.579 mW | 73.213 mW |
| chip cell area | 655,900 um2 | 657,499 um2 |
| top-level flip-flops / clock gates / hold buffers | 5,945 / 141 / 416 | 5,945 / 141 / 421 |
| core utilization, routed | 54.9% | 55.0% |
| chip static IR drop | 0.958% | 0.97% |
| chip mutants, all / design's bench alone | 90.0% / 86.7% | 90.0% / 86.7% |

No item is pending. Open: findings 46 (a cluster-table function that
reads module variables, which an event-driven RTL simulation can follow
late) and 47 (the scan output pads follow their chains in function mode)
of the design review, and the chip's clock gating proof against release
1.2, which holds release 1.3 and runs at its commit. The sign-off rtl
check of the chip left 35 of 18,554 compare points to random simulation
(3 at release 1.5; see the list below). The integration notes give
release 1.6's figures.

**Release 1.5** is commit 83c1142. It mended one fault of the rescan
queue found at the chip's ports on release 1.4: a hit that the next new
hit replaces in ring slots 4 to 7 of its wire is kept for the last rescan
of the new hit before it also when that rescan issues before the replaced
hit is reported (specification, section 7.5; design review, finding 55;
bench run review, cases replaced). Its chip's flow repairs hold with
0.12 ns of margin, for the kit's later cell Liberty (finding 56). Both
levels gave SIGNOFF PASS, regular and at the release bars
([runs/release_1_5.rst](runs/release_1_5.rst)). Its core ring broke the
kit's rule TM2.bR, which release 1.6 mends.

**Release 1.4** is commit 3abb928. It repaired five faults of the RTL and
one of the slice's constraints found on release 1.3: the replaced-hit copy
of a rescan entry, the close time while roots wait for the record FIFO,
the burst alarm's ageing, the compares of far-apart ticks, the drop count
under a receive reset, and the slice's configuration inputs timed as
single-cycle inputs. It removed the transmit delay cells (finding 54).
Both levels gave SIGNOFF PASS, regular and at the release bars
([runs/release_1_4.rst](runs/release_1_4.rst)). Its replaced-hit copy
still missed a last rescan that issued before the report, which release
1.5 mends.

**Release 1.3** is commit 8c953c8: power recovery by clock gating, with
the function, pins and board interface of release 1.2. Its chip was not
signed off: two items were open (SIGNOFF OPEN, and FAIL at the release
bars). The sign-off `rtl` check could not read the gated arrays, which
were unpacked then (a `tool:` row, with a proof of the RTL against the
routed netlist standing in), and the chip's mutants reached 83.3% (80.0%
with the locked bench alone) against 85%. Its slice gave SIGNOFF PASS,
regular and with the release bars.

Release 1.2 is folded into `rtl/` and the bench (commit 1cc7e4e), so the
bench and model equal the specification's locked ones. 109
hand-instantiated clock gates at the top level and 8 in each slice are
specified in section 16 of the specification. With each gate taken as a
load enable, every register takes release 1.2's next state on every cycle,
proved by `make check-gating-equiv` at both levels against release 1.2's
synthesized netlists, and the proof fails on a copy with one gate's enable
a cycle late. Release 1.2 is built from its commit 942cfdc with
`make signoff`, which applies the ECO there.

From a clean clone of 8c953c8 with an empty build folder, the flow built
both levels (the slice at 5 threads and the chip at 8, as it pins them),
`make signoff SIGNOFF_FLAGS=--record` judged them and ran the own checks,
the two runs of `make release` ran beside it, and `make handoff` collected
the views, patterns and logs. At the time of this commit the last own
checks of `make signoff` (the capture simulation's fault target and the
epoch-step hold assertions) were still running; every own check that had
finished passed, with its fault target failing. The run, its report lines and the figures before and after are
in [runs/release_1_3.rst](runs/release_1_3.rst), and the records in
`runs/signoff.csv`.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| chip power, steady window (goal at most 78.33 mW) | 97.917 mW | 73.717 mW (75.3%) |
| chip power, whole workload run | 85.683 mW | 59.346 mW |
| top-level registers and clock, window | 37.185 mW | 16.081 mW |
| slice power, window | 7.598 mW | 6.790 mW |
| chip setup / hold (slow / fast) | +0.236 / +0.099 ns | +0.059 / +0.078 ns |
| slice setup / hold | +0.172 / +0.084 ns | +0.082 / +0.103 ns |
| flat timing, kit's later Liberty | +0.054 ns | +0.014 ns |
| chip cell area | 634,690 um2 | 588,082 um2 |
| chip static IR drop | 1.063% | 0.967% |
| slice verdict, regular / release | PASS / PASS | PASS / PASS |
| chip verdict, regular / release | PASS / PASS | OPEN / FAIL (rtl, mutants) |
| transmit window, late-data margin (slow) | +0.336 ns | +0.059 ns |

Closed since the first gated run (runs/gating_1.rst): the antenna fault at
a slice pin, which the router's own check passed, is found by OpenROAD's
check before the rows are filled and mended with a buffer; both levels
repair slews to within a fifth of the cells' limit and setup with more
margin, for the kit's later Liberty; the tx_clk pad's driver takes the
divider register's output directly; and the chip's DRC and LVS pass.

The figures and text of release 1.3 above, and of release 1.2 and earlier
below, describe those releases at their commits.

**Release 1.2** is commit 942cfdc. It makes the scrub guarantee the
design's own: for every input stream, a stored hit is a neighbor only if
its tick, counted without wrapping, lies within the time radius of the
center's (specification, sections 6.2 and 7.6). Each slice reports on a new
registered pin, scrub_pass, that its scrubber has finished a whole pass
begun after it took the current epoch, and the spine holds a head hit that
would step the epoch until all six slices have reported such a pass since
the previous step. A held head disarms the idle timer. Real-time streams,
whose ticks wrap hundreds of thousands of cycles apart, never meet the hold,
and the sustained workload stays at 5.000 cycles per hit.

The change is an ECO on the routed layouts of release 1.1. The RTL and
layout scripts of release 1.1 stay as released, so that `make` rebuilds
those layouts, which must equal runs slice_6 and chip_10
(`eco/start.sha256`). The RTL and bench change is the patch
`eco/scrub_guarantee.patch`, which `make eco-src` applies to a copy of the
project in `build/eco/src`, and the ECO stages in `eco/` patch the routed
netlist of each level with the changed cones of the resynthesized one,
place and route the new cells with every start cell locked, and finish the
level. The ECO sign-off configurations (`signoff/mobara_slice_eco.toml`,
`signoff/mobara_chip_eco.toml` at that commit) carry the locked limits and
a `[frozen]` check against the release 1.1 start. The ECO's scripts, patch
and configurations stay in `eco/`, outside the build and CI, and run at
commit 942cfdc. From a clean clone with an empty build folder, `make signoff` rebuilt the
release 1.1 layouts, ran the ECO stages and signed off both levels; the
chip's first ECO failed its equivalence and grid checks, and the fixes,
pulled into the same clone, were followed by the ECO stages again, the
sign-off runs with `--record` and with `--release`, and the own checks. Both
levels gave SIGNOFF PASS, regular and with the release bars, in func,
shift, capture and bist at the slow, typical and fast corners, and every
own check passed with each fault target failing as it should. The run, its
report lines and the figures before and after are recorded in
[runs/release_1_2.rst](runs/release_1_2.rst), the bring-up of the ECO in
[runs/eco_1.rst](runs/eco_1.rst), and the figures in `runs/signoff.csv`.
Later commits add goals of their own to the ECO configurations, judged on
the same layouts, let the hand-off name the patched copy's source commit,
and add records and documents.

**Release 1.1** is commit 353f281. It adds scan capture to release 1.0,
with no change to the RTL or the layouts: the capture mode is timed at both
levels, the routed netlists of both levels are simulated through capture
with their routed delays, and the hand-off gains a pattern file of each
level. From a clean checkout with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record` rebuilt both levels, whose layouts
equal those of runs slice_6 and chip_10, and `make release` judged them with
the release bars. Both gave SIGNOFF PASS at both levels in every mode (func,
shift, capture, bist) at the slow, typical and fast corners, every own
check passed with each fault target failing as it should, and
`make handoff` was complete. The run is recorded in
[runs/release_1_1.rst](runs/release_1_1.rst), and its figures in
`runs/signoff.csv`. Nothing is open against the sign-off command, so there
is no `signoff/pending`. Later commits add the run's record and documents,
and move one procedure that two timing scripts share, whose outputs were
checked unchanged.

**Release 1.0** is commit 9edec4f (tag release-1.0). From a clean checkout with an empty
build folder, `make signoff SIGNOFF_FLAGS=--record` built every level to
GDS and judged it, and `make release` then judged the same layouts with the
release bars (`--release`). Both gave SIGNOFF PASS at both levels: the slice (run
slice_6) and the chip (run chip_10, with the seal ring and fill), in every
mode (func, shift, bist) at the slow, typical and fast corners. Every own
check passed and each of its fault targets failed as it should, and
`make handoff` collected the views, logs and manifest. The run, with its
report excerpts, is recorded in [runs/release_1_0.rst](runs/release_1_0.rst).
Its layout figures are those in the table below; release 1.1's record in
`runs/signoff.csv` differs from it only in the counts of exceptions and
timed endpoints that the capture mode adds.

**Since release 1.0**, commit 183a8de adds bench cases for surviving
mutants, with no change to the design or its layouts. Both levels were
judged again on the release layouts at that commit and gave SIGNOFF PASS
(slice 29, chip 32 checks, record compared), and continuous integration
passed ([runs/bench_after_1_0.rst](runs/bench_after_1_0.rst)).

**RTL freeze** is declared at commit 1ee3b98, and no RTL has changed since.
The last two RTL changes before it each came from a report or a test: the
decision's reads of the replaced slot past bank 5 (the sign-off rtl check,
run chip_5) and the burst alarm's stamp age taken unsigned (a bench probe
against the specification, section 9).

**Outline.** From the placed design of run chip_4 the core is 2016.00 by
2014.74 um and the die 2.717 mm square, for 53% utilization as the
specification (section 12.3) defines it. The die's area and sides are goals
of the chip's sign-off configuration. The routed chip of run
release_1_5_chip measures 54.9% by the same rule (`make
check-routed-floorplan`).

**Closed for release 1.2**:

- The scrub premise of the specification (section 7.6), listed as open
  since release 1.0, is now the design's guarantee for every input stream.
  The bench run `epoch` sends at least three tick decreases within one scrub
  pass with stored hits placed to alias; on the release 1.1 RTL it fails
  (12 records with a stale hit counted, runs/release_1_2.rst), and with the
  change it passes. The same run sends a stream at the sustained limit
  across three wraps a few passes apart (no hold, no drop, every record and
  counter as the model gives), the same stream with the wraps inside one
  pass (the hold acts, the drops are counted, no alias), an idle period
  shorter than a hold, and a held step that must wait for a whole pass
  begun after the previous step.
- The hold always ends: assertions bound into the RTL in every bench case
  (`make check-hold-assertion`) bound a hold at 3,941 cycles outside the
  memory test, and require every step to follow a pass of every slice; a
  slice whose pass pin stays low and a spine that steps without waiting
  each fail them (`make check-hold-assertion-fault`).
- The scrubber's pass time is stated as it is: four or five cycles a word,
  about 1,024 cycles a pass without traffic (specification, section 7.6).
- The ECO stages are scripted and rebuild from the checkout, with the
  frozen start, the netlist patch proved net by net, the new slice pin,
  scan flip-flops on a new leaf buffer, 15 spare groups at the top level
  and incremental routing (integration notes, section 10).

**Closed for release 1.1**:

- A capture mode at both levels, at every corner, leaves scan_en free and
  times it with the tester's window at the chip and with its measured
  arrival at the slice: worst scan_en setup +3.317 ns and hold +2.854 ns at
  the chip (slow corner), and capture setup +1.504 ns and hold +0.099 ns
  (fast) at sign-off (`make check-capture-timing`,
  [doc/integration.rst](doc/integration.rst), section 7.1).
- The capture simulation (`make check-scan-capture`) drives pattern files
  written from the routed netlists without delays into the same netlists
  with the slow and fast corners' delays: 12 patterns at the slice and 8 at
  the chip, no mismatch and no timing-check violation. Its fault target
  breaks a capture path and a chain's order in copies of each level.
- It found that rst_n, lowered in the capture cycle, reaches registers
  without a reset through the clears 1.7 ns after the capture edge at the
  slow corner. A pattern with reset now lowers rst_n in its last shift
  cycle, which the bench enforces (doc/design_review.rst, finding 30).
- The hand-off holds each level's capture SDC, pattern file and capture
  logs, and the integration notes give the capture procedure.

**Closed for release 1.0**, since runs slice_5 and chip_8:

- Flat timing across both levels now meets with either revision of the
  kit's cell Liberty, in every mode and corner: the slice repairs setup
  with 0.3 ns to spare (run slice_6), which covers the later revision's 3%
  on the slice's longest path (`make check-flat-timing`,
  `make check-flat-timing-kit`).
- The pad ring follows the order of the specification's pin table on every
  side (it had differed in 24 places on the west and east sides), and the
  pad list (doc/pad_list.rst) is rebuilt from the routed chip by the
  sign-off configuration and checked against the pin table
  (`make check-pad-list`).
- A lockup latch stands at every scan entry to and exit from a slice, as
  the specification's scan section states: 13 latches where there were 2
  (the chain that starts at a slice takes its data from the scan_in pad,
  with no latch before it).
- Every transmit pad is driven by a buffer of its own, so the transmit
  window no longer hangs on the cells that repair leaves in front of a pad
  (run chip_9 missed it by 0.056 ns before this; runs/chip_9.rst).
- The hand-off's SPEF is the sign-off extraction, the one that the
  project's timing reports rest on (doc/integration.rst, section 9).
- The memory test's result is read over SPI for a stuck read-data bit in
  each of the twelve macros in turn, in the chip's extra bench
  (`bist_fault`), and each run shows that macro's fail bit alone.
- The decision's bank bound is proved on the spine for every input
  (`make check-survivors`, [formal/README.rst](formal/README.rst)).
- `make handoff` fails on any missing view, log or report.

**Open**, as known weaknesses, none of which the sign-off command fails:

- Release 1.2 is not proved formally to end every hold: the bound is held
  by assertions over the bench cases, no bench hold has a rescan in flight,
  and no case presents a stepping head while the clusterer is disabled, so
  the rule that such heads are not held is not seen to fail. A hand-made
  change that lets the walk count word 255 while a probe has touched it is
  caught by no bench case or assertion.
- The bench case of a held step that waits for a whole pass rests on fixed
  times from the enable write to the end of the sweep and on the input
  FIFO's 16 entries, so a change to the SPI or sweep timing could move it.
- The slice's control mutant 107 (the sweep's last word counted while a
  sweep starts) survives; a sweep never starts while one runs, which is
  argued, not proved.
- The spare flip-flops stand outside the scan chains with every input tied
  low, and the project's scan checks leave them out of their counts.
- The cluster table's read of a free slot is not proved unreachable: an
  assertion bound into the table checks it in every bench case of the
  project's own check (`make check-table-assertion`), though not in the
  sign-off bench, which refuses a bind.
- Mutants, by the numbers of release 1.3's run (runs/release_1_3.rst):
  in the slice 11, 12, 23 and 26 survive (86.7%, bar 85%; write buffer and
  scrubber) and control mutant 108 (90%), with control mutant 92 too at
  the release bars (80%, bar 70%); at the chip 12, 14, 19, 28 and 29
  survive (83.3%, a pending row) and control mutants 92, 97, 100, 107 and
  109 (75%, bar 70%). Chip mutant 10, which holds slice 5's memory-test
  clear, is killed only by the extra bench (`bist_fault`), which the
  release bars do not count (80.0% there). The arguments of
  [formal/README.rst](formal/README.rst), section 5, were written for
  release 1.1's numbering and have not been redone for these.
- The bench case that catches the chip's control mutant 90 rests on one
  hit meeting the scrubber at word 3, so a change to the RTL or to the
  simulator's event order could lose the catch.
- The design rule check leaves out 978 markers of the pad rules
  (Pad.fR_*) inside the kit's bond pad and I/O cells, where each bond pad
  meets its cell.
- The flow's own extraction puts 1.5 to 1.9 pF on each bond pad's port
  net: it counts the six stacked pin plates of each bond pad (Metal2 to
  TopMetal2) as separate metal facing the pad's own blockages, where the
  kit's layer stack gives the bottom plate about 0.07 pF. The hand-off and
  every timing check therefore use the sign-off extraction, and the flow's
  SPEF is not handed over.
- The capture patterns are a capture test of the chains and the test-mode
  clocking, not a production pattern set: no test generator serves this
  design here, and their stuck-at coverage was not measured. The 576
  read-data registers behind the macros and the falling-edge spi_miso
  register are X in every pattern, so the spi_miso register's data path,
  and its predecessor's captured bit, are not tested by scan.
- The spi_miso register's scan enable is timed in no mode: shift holds it,
  and capture keeps a false path into the falling edge, whose reason the
  capture check holds (the register reaches only its pad and its chain
  successor).
- The slow capture run lowers rst_n at 4 ns into the last shift cycle, not
  at 30 ns: at 30 ns the kit's cell model checks the data pin of 11
  registers at the last shift edge, where scan_en selects the scan input,
  and turns them X. The late fall is judged by timing through the clears
  (`make check-capture-timing`, +1.290 ns), not by the simulation.
- The capture simulation rewrites the SRAM timing checks of the SDF into
  the form of the kit's SRAM models, which check the byte mask on writes
  only; 18 path rows of the macros' memory-test clock stay at the models'
  defaults, and 12 negative-limit checks at the slow corner are marked
  infeasible by the simulator.
- The layout flow does not bound the change of scan_en: a bound tried in
  run chip_11 cost function setup and gained nothing needed.
- The slice's memory is tested through the chip, and its extra bench is the
  chip's `bist_fault` run, which a release run does not count.
- The sign-off rtl check of the chip rests 35 of its 18,554 compare points
  in the regular run and 37 at the release bars (among them
  `u_core.u_alarm.alarm`, `u_core.u_spine.u_decision.probe_energy[8]` and
  `u_core.u_spine.u_table.candidate_take`) on 20,000 random cycles rather
  than a full proof (release 1.6; 3 of 18,515 at release 1.5). Both runs
  shared the machine with other sign-off runs; the undecided points were
  not looked into further.
- The kit's deck measures its rule TM2.bR (space beside TopMetal2 lines
  wider than 5.0 um) as a shielded separation and marks no pair of wide
  lines side by side. The chip's own deck (`signoff/rules/`) measures that
  rule again; no other rule of the kit was measured a second way.
- The chip's release run leaves out the kit's extra design rules, as the
  sign-off command does at a release of over 10,000 cells; the regular run
  on the same GDS ran them (863 rules with density) and was clean.
- The chip's design rule markers inside the six slice outlines are not
  counted, since each slice is judged by its own run (clean): one 5 nm
  Metal2 sliver in each slice (M2.a, M2.b) and 246 M2.d, 54 M3.d and 37
  M4.d markers of the kit's extra rules in run release_1_6_chip. Whether
  they come from the chip's shapes over the slices, such as fill, or from
  the slice's layout in the chip's frame was not examined.
- No project fault (`[[fault]]`) is listed in the sign-off configurations,
  so their faults check is not applicable; the own checks' fault targets
  show each own check failing on a bad input.

The table gives each target against the measured result, with the run that
measured it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner | 7.5 ns, 0.25 ns setup uncertainty, 5% OCV | slice: WNS +0.254 ns, hold +0.075 ns; chip: WNS +0.478 ns, hold +0.094 ns, every mode and corner (sign-off, slices by their views); flat across both levels: +0.360 ns, hold +0.078 ns with the platform's cell Liberty, +0.064 ns, hold +0.036 ns with the kit's | release 1.6 |
| Sustained rate | 5 core cycles per hit + 4 per promotion | 5.000 cycles per hit | bench run test=workload, release 1.6 |
| Scrub guarantee | a stored hit is a neighbor only if its unwrapped tick is within the time radius | bench run test=epoch passes; on the release 1.1 RTL it fails with 12 aliased records | release 1.2 |
| Size | about 30,000 cells | 24,437 logic cells (buffers and ties aside; 25,694 in all) and 5,945 flip-flops at the top level, 2,368 logic cells (2,512 in all) in each slice, 38,645 logic cells over both levels | release 1.6 (sign-off size check) |
| Core utilization | 53% | 55.0%, routed (cells 657,499 um2 and six slices of 73,211 um2 beside 1,136,683 um2 of macros) | release 1.6, `make check-routed-floorplan` |
| Die | square | 2.717 mm x 2.717 mm | chip_4, release 1.6 (`make check-routed-floorplan`) |
| Keep-out | 250 um square, northeast core corner, empty | no cell or supply shape, routed (release 1.6, `make check-routed-floorplan`); no wire either at chip_10 | release 1.6, chip_10 |
| Pads | 72, in the pin table's order | 72, every side in the table's order | release 1.6, `make check-pad-list` |
| Scan | four chains within 10%, lockup latch at each slice entry and exit | 2,369 to 2,370 flip-flops, 14 lockup latches; all four flushed on the routed netlist | release 1.6 |
| Scan capture | capture at the shift period, tester window 4 to 30 ns | capture setup +1.504 ns, hold +0.099 ns; scan_en setup +3.316 ns, hold +2.853 ns; 8 chip and 12 slice patterns pass with routed delays at both corners | release 1.2 |
| Transmit window | within 1.2 ns of tx_clk at the pins, 10 pF | late-data margin 0.479 ns, early 0.482 ns (slow) | release 1.6, `make check-board-timing` |
| Receive window | valid 2.0 ns either side of rx_clk | setup margin 1.472 ns, hold 0.948 ns (slow) | release 1.6, `make check-board-timing` |
| Memory test | March C- on all 12 SRAMs, per-macro result over SPI | passes on the kit's models; a stuck read-data bit in each macro in turn shows as that macro's bit alone | release 1.2 (bench runs bist, bist_fault), `make check-bist-fault` |
| Static IR drop | 3% per rail (2% chip, 1% slice) | chip 0.97% (11.6 mV), slice 0.046% (0.56 mV) | release 1.6 |
| Electromigration | DC limits of the technology | worst 0.376 of the limit (chip Metal1) | release 1.6, `make check-em` |
| DRC, LVS | clean | clean at both levels, chip with seal ring and fill; the chip's own deck of the kit's rule TM2.bR (space beside wide TopMetal2 lines) clean | release 1.6 |
| Coverage | 90% of lines and branches | slice 100% / 99.0%, chip 99.6% / 97.8% | release 1.6 |
| Mutants | 85% caught | slice 86.7% (control 95%), chip 90.0% (control 75%), chip 86.7% with its own bench alone | release 1.6 |

## Test

    make ci

runs what continuous integration runs (`.ci/run` calls it): the sign-off
command's lock, design, bench, coverage and mutant checks at both levels,
the slice through global placement with an equivalence proof of its placed
netlist against the RTL, the chip through global placement, the early
sign-off run of both placed levels, the floorplan and scan check
(`scripts/check_floorplan.py`) with a planted fault that it must catch,
and the chip's own design-rule deck on drawn layouts of known answer
(`make check-deck-cases`).

`make signoff` builds every level from the checkout to GDS, with the chip's
seal ring and fill, rebuilds the pad list from the routed chip, runs the
sign-off command at each level and then the project's own checks. Each own
check but the routed floorplan check and flat timing with the kit's cell
Liberty has a fault target that shows it failing on a bad input (the
floorplan check's own fault runs in CI on the placed slice, and the flat
timing fault target serves both revisions): the SRAM read-data check
(`check-capture`), the scan flush of each level, the four-state reset
check, the memory test with a planted fault, the bench's timing-exception
assertions, the routed floorplan check, flat timing across both levels with
each revision of the cell Liberty, the board-timing report, the
electromigration check, the pad list against the specification's pin
table, the proof of the decision's bank bound (`check-survivors`), the
cluster-table assertion (`check-table-assertion`), the epoch-step hold's
assertions (`check-hold-assertion`), capture-mode timing of each level
(`check-capture-timing`), the scan capture simulation of both routed levels
without delays and with the slow and fast corners' delays
(`check-scan-capture`), the slice's clock gating proof against release 1.2
(`check-gating-equiv-slice`), the receive reset with skew in its tree
(`check-rx-reset`), and the proof of the chip's surviving mutant 12
(`check-survivor-proof`). `check-deck-cases` runs the chip's own
design-rule deck on drawn layouts that break its rule, which it must
mark, and on layouts that keep it. The late-cluster bench (`check-early-close`)
has no fault target; it failed on release 1.3's RTL. `make release` then runs the sign-off
command with the release bars at both levels, on the same layouts.
`make handoff` collects the GDS, LEF, Liberty, netlist, SPEF and SDC of
each level in every mode, the scan capture patterns of each level, the
chip's pad list, the board-timing, memory-test, scan and capture logs, a
README and a manifest, in `build/handoff`, and fails on any view, log or
report that is missing.

## Tools

The project needs the sign-off command `signoff`, whose SIGNOFF PASS alone
counts as sign-off, and the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with
OpenROAD-flow-scripts and the IHP SG13G2 PDK with its SRAM and I/O
libraries.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with release 1.2's change folded in, release 1.3's clock gates and the repairs of releases 1.4 and 1.5 |
| `model/`, `tb/`, `tests/` | reference model, chip testbench, own checks and their inputs |
| `formal/` | property proofs of the RTL |
| `constraints/` | SDC of each level and mode |
| `flow/` | floorplan, pad ring, power grid, scan, clock tree and stage scripts |
| `tools/` | tool layer: make include, synthesis scripts, tool notes |
| `signoff/` | sign-off configurations, locked limits, the chip's own design-rule deck (`signoff/rules/`), open items when there are any |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `eco/` | release 1.2's functional ECO (scripts, patch, sign-off configurations), run at commit 942cfdc only, outside the build and CI |
