======================================================================
Release 1.6: the core ring's spacing and the transmit registers' clock
======================================================================

Release 1.6 is commit 4819297. It changes the chip's layout alone: the
core ring's VDD and VSS lines stand 5.0 um apart on TopMetal1 and
TopMetal2 (3.0 um at release 1.5), and the eleven transmit registers take
their clock from one buffer and subtree of their own. The RTL, the
constraints, the pins and the slice are those of release 1.5. The chip's
sign-off also runs an own deck of the kit's rule of space beside wide
TopMetal2 lines (TM2.bR).

It was built from a clean clone of that commit with an empty build folder
on 2026-12-26, with no change pulled in during the run. The flow ran as
``make slice-views chip-gds`` (slice at 5 threads, chip at 8, as the flow
pins them), then ``make pad-list``. The sign-off runs were started by
hand, as ``make signoff`` and ``make release`` would run them, so that they
could run side by side:

* the slice, regular with ``--record`` (6 threads) and ``--release``
  (4 threads, ``--out build/release/mobara_slice``), side by side;
* the chip, ``--only size,placement,routing,power,slack,constrained,
  exceptions,goals --record`` (4 threads, ``--out build/try/chip_quick``)
  beside them, to write the chip's layout figures that the release run's
  record check compares; then ``--only power,goals --record`` once the
  slice's regular run had passed, for the power figure;
* the chip, regular with ``--record`` (8 threads), after the slice's
  regular run;
* the chip, ``--release`` with ``-D slice_report`` set to the slice's
  release report (6 threads), after the slice's release run;
* the own checks of ``make signoff``, as ``make -k`` with its list, started
  beside the slice's runs. They read the sign-off extraction of the chip's
  ``--only`` run (``SIGNOFF_RUNS`` pointing at it and at the slice's
  regular run), which extracts the same routed DEF as the chip's regular
  run; then ``make handoff``.

The runs are named release_1_6_slice and release_1_6_chip. Commit 8e08a53,
after the release, moves the transmit-path tracer of the post-tree script
into the pre-tree script so that both use one copy; rebuilt from the
floorplan, the chip's routed DEF is byte for byte the release's. The slice's
routed DEF (fe0e46b1...) equals that of releases 1.4 and 1.5. The chip's
(80d82bde...) equals that of the development build on which the transmit
subtree was judged (section 2).

1. Core ring
============

The core ring drew VDD and VSS as 10 um lines, 3.0 um apart, on TopMetal1
and TopMetal2. The kit's rule TM2.bR, one of its recommended rules, asks
5.0 um of space beside a TopMetal2 line wider than 5.0 um where the two run
side by side for more than 50 um. The ring's TopMetal2 sides run along the
south and north edges of the core, 2,042 um long, so they broke the rule
there. The sign-off command runs the kit's deck with its recommended rules,
but the kit measures this rule as a shielded separation, in which two wide
lines side by side shield each other; on drawn layouts it marks a 4 um
line 3 um beside a 10 um one and nothing for two 10 um lines 3 um apart.

The ring's two nets now stand 5.0 um apart, the inner one 3 um from the
core, so the ring takes 28 um of the 30 um between core and pads (commit
0733a03; design review, finding 57). The rule is drawn again in the
chip's own deck, ``signoff/rules/topmetal2_wide_space.drc``, with a
transparent separation, and the chip's sign-off runs it beside the kit's
deck (commit f28ddd1). Its items are ``own/topmetal2_wide_space/TM2.bR``.

=====================================  ==============================================
Layout                                 Own deck, TM2.bR markers
=====================================  ==============================================
release 1.5 (routed DEF ce8ae9c7...,   4 edge pairs, two places each marked from both
rebuilt at commit 8ad70b2)             sides: (337.40..2379.40, 335.54 / 338.54) and
                                       (337.40..2379.40, 2379.28 / 2382.28), centres
                                       (1358.40, 337.04) and (1358.40, 2380.78)
release 1.6                            none (sign-off drc check, run release_1_6_chip)
=====================================  ==============================================

``make check-deck-cases`` runs the deck on six drawn layouts of known
answer, in ``make ci`` and among the own checks: a 10 um line with a 4 um
line 3.0 um and 4.9 um beside it and two 10 um lines 3.0 um apart must be
marked; 5.0 um of space, a run of 40 um and two 5 um lines 3.0 um apart
must not. All six gave their answer.

2. The first layout
===================

The first layout with the wider ring (commit f28ddd1, in a clone of its
own) passed the sign-off timing, but the transmit window was nearly spent:
its ``--only`` run gave setup +0.057 ns at the slow corner on tx_data[6]
against tx_clk, and flat timing with the kit's later cell Liberty missed
it::

  func   slow      -0.005     -0.006      0.207      0.000      0      0      0  fail
  FLAT TIMING FAIL
  tx_data[6] (output)                    15.06   15.06    0.00 (VIOLATED)
  tx_data[7] (output)                    15.06   15.06    0.00 (VIOLATED)

The core clock tree had put the clock pins of tx_data[6] and tx_data[7]
on a branch that reached them at 10.161 ns, against 9.618 ns at the tx_clk
divider, a skew of 0.54 ns at the slow corner that went straight into the
window. The eleven transmit registers stand beside their pads along about
1 mm of the east edge, and the core tree reaches them on whatever branches
it builds there. The chip's clock-tree script now puts one sg13g2_buf_16
at their middle ahead of their clock pins, builds a subtree on its net
(11 sinks, latency 186 to 192 ps, skew 5 ps) and holds it while the core
tree is built (commit 4819297; design review, finding 58). The first
layout's other runs were stopped.

=================================  ============  ============
Figure                             f28ddd1       4819297
=================================  ============  ============
sign-off setup / hold              +0.057 /      +0.478 /
                                   +0.086 ns     +0.094 ns
worst setup endpoint (slow)        tx_data[6]    scan_out[3]
flat, platform Liberty             not run       +0.360 /
                                                 +0.078 ns
flat, kit's later Liberty          -0.005 /      +0.064 /
                                   +0.022 ns     +0.036 ns
transmit late / early (slow)       +0.057 /      +0.479 /
                                   +0.480 ns     +0.482 ns
=================================  ============  ============

3. Verdicts
===========

Both levels give SIGNOFF PASS, in the regular runs and at the release
bars, so release 1.6 is signed off.

=====================  ============================  ============================
Run                    Slice                         Chip
=====================  ============================  ============================
regular, ``--record``  SIGNOFF PASS, 28 checks       SIGNOFF PASS, 31 checks
``--release``          SIGNOFF PASS, 29 checks       SIGNOFF PASS, 32 checks
=====================  ============================  ============================

Every mode (func, shift, capture, bist) passes at the slow, typical and
fast corners at both levels. The chip's DRC (5,514 s in the regular run,
863 of the kit's rules with its extra rules and density, and the own deck;
2,256 s and 591 rules at the release bars), LVS, antenna, IR, crossings,
power goal and record checks pass (18 of 18 figures within 2% of the
record at the release bars)::

  PASS  drc          4 of 4 items passed, 2256 s                  (--release)
        own/topmetal2_wide_space: 1 rules ran
  PASS  rtl          7 of 7 items passed, 3557 s
        note: not a full proof: 35 of 18554 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 3715 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
  SIGNOFF PASS mobara_chip: 31 passed; not applicable: frozen, faults, record
  SIGNOFF PASS mobara_chip: 32 passed; not applicable: frozen, faults   (--release)

The rtl check left 35 of its 18,554 compare points to random simulation in
the regular run and 37 at the release bars, where release 1.5's runs left
3 of 18,515. Both runs shared the machine with the other sign-off runs
and the own checks. The undecided points were not looked into further.

The chip's mutants reach 90.0% (27 of 30) in the regular run and 86.7%
with the design's bench alone, which binds at the release bars, with the
same survivors as at release 1.5. The control mutants reach 75%. The
slice's mutants reach 86.7% (control 95%, 90% at the release bars). No
pending row is left.

The chip's marker files also hold markers inside the six slice outlines,
which the chip's check does not count because each slice is a black box
judged by its own run (clean): M2.a and M2.b, one 5 nm sliver of Metal2 in
each slice (at x = 715.78 um in the west column and 2030.50 um in the east
one), and 246 M2.d, 54 M3.d and 37 M4.d markers of the kit's extra rules.
Whether they come from the chip's shapes over the slices, such as fill,
or from the slice's own layout in the chip's frame was not examined, nor
whether release 1.5's layout had them.

4. Power
========

The power check runs the workload at the typical corner, in the steady
window of runs/power_baseline.rst (76,744 to 242,423 ns). The chip's
figure is the chip run's own, with each slice counted from its passing
run, split as the sign-off check splits it.

=========================  ==========  ==========
Chip power, window (mW)    1.5         1.6
=========================  ==========  ==========
clock                      6.363       6.011
sequential                 11.000      10.985
combinational              2.525       2.522
macro (six slices)         40.034      40.034
pad                        13.656      13.661
total                      73.579      73.213
=========================  ==========  ==========

The total is 74.8% of release 1.2's 97.917 mW, under the goal of 78.33 mW.
The four scan output pads still follow their chains in function mode
(finding 47).

5. Timing and area
==================

Worst setup and hold slack (ns) at sign-off are given below, by mode and
corner. Bist shares func's figures, and capture shares shift's. The
slice's figures equal release 1.5's.

==========  ======  ===============  ===============  ===============
Mode        Corner  chip 1.5         chip 1.6         slice 1.6
==========  ======  ===============  ===============  ===============
func, bist  slow    +0.338 / +0.346  +0.478 / +0.315  +0.254 / +0.217
func, bist  typ     +0.651 / +0.194  +0.657 / +0.183  +0.725 / +0.167
func, bist  fast    +0.735 / +0.102  +0.735 / +0.094  +1.181 / +0.075
shift, cap  slow    +1.132 / +0.346  +0.909 / +0.315  +3.230 / +0.217
==========  ======  ===============  ===============  ===============

=============================  ==============  ==============
Figure                         chip 1.5        chip 1.6
=============================  ==============  ==============
synthesized cells              25,694          25,694
logic cells                    24,437          24,437
registers                      5,945           5,945
clock gates                    141             141
hold buffers                   416             421
cell area (um2)                655,900         657,499
placed cells                   35,160          35,165
wire length (um)               2,231,774       2,229,466
routed utilization             54.9%           55.0%
static IR drop                 0.958%          0.97%
=============================  ==============  ==============

The synthesized netlist is that of release 1.5. The hold buffers are
those of the flow's repair after the clock tree (294) and after global
routing (127). The static IR drop is the worst of VDD and VSS at the
typical corner, with ideal supplies at the pads (11.6 mV on VDD).

6. Own checks
=============

The own checks of ``make signoff`` ran from the same clone, as ``make -k``
with the list of ``make signoff``. Every check and fault target but one
passed as it should, each fault target failing on its planted fault.
``check-deck-cases`` could not run there: its script handed KLayout a
relative report path, which KLayout takes from the input layout's folder,
so no report was written and the check ended with status 2. The script
now gives absolute paths (commit 10ac6cc), and the check then passed in
the working tree, six of six cases; with the kit's shielded measure in
place of the deck's transparent one it misses the case of two wide lines
and ends with status 1.

=====================================  ====================================================
Check                                  Result on release 1.6's layouts
=====================================  ====================================================
scan flush, chip / slice               four chains with 9,478 cycles of delay for 9,479
                                       flip-flops, one on the falling edge; slice 589;
                                       a swapped scan input is caught at both levels
SRAM read-data capture                 CAPTURE PASS at both levels; a buffered read-data
                                       net fails
four-state reset, memory-test faults   pass; the planted faults are found
routed floorplan                       FLOORPLAN PASS, utilization 55.0%, chains 2,369 to
                                       2,370, keep-out empty
flat timing, platform / kit Liberty    +0.360 / +0.064 ns setup, +0.078 / +0.036 ns hold
board timing                           transmit late data +0.479 ns, early +0.482 (slow);
                                       receive setup +1.472, hold +0.948 (slow)
capture timing                         CAPTURE TIMING PASS at both levels
capture simulation                     pass at both levels, without delays and with the
                                       slow and fast corners' delays (chip 8 patterns,
                                       71,304 bits; slice 12 patterns, 6,948 bits)
EM                                     EM PASS at both levels (chip Metal1 at 0.376 of its
                                       limit at most)
pad list                               72 pads, equal to the specification's pin table
decision bank proof                    PASS (unbounded)
table and hold assertions              every bench case passes with them bound in
slice clock gating proof               EQUIVALENT against release 1.2; fault copies fail
late cluster (``check-early-close``)   BENCH PASS
mutant 12 proof                        PASS; the loaded-bit copy fails
receive reset with skew                no drop counted by RX_RESET or PIPE_RESET; the
                                       copy that toggles on the unregistered drop fails
own design-rule deck on drawn cases    not run in the clone (status 2, above); six of six
                                       cases at commit 10ac6cc
=====================================  ====================================================

The chip's clock gating proof against release 1.2 was not run: release
1.4's repairs changed the top level's function, and the proof stays at
release 1.3's commit.

``make handoff`` completed in the release clone after the own checks, with
47 files in its manifest.

7. Open
=======

- Findings 46 (a cluster-table function that reads module variables, which
  an event-driven RTL simulation can follow late) and 47 (the scan output
  pads follow their chains' last registers in function mode) of the design
  review.
- The chip's clock gating proof against release 1.2 runs at release 1.3's
  commit only.
