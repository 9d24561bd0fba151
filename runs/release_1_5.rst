======================================================================
Release 1.5: the replaced-hit copy for a last rescan before its report
======================================================================

Release 1.5 is commit 83c1142. It was built from a clean clone of that
commit with an empty build folder on 2026-12-25, with no change pulled in
during the run. The flow ran as ``make slice-views chip-gds`` (slice at 5
threads, chip at 8, as the flow pins them), then ``make pad-list``. The
sign-off runs were started by hand, as ``make signoff`` and ``make
release`` would run them, so that they could run side by side:

* the slice, regular with ``--record`` (6 threads) and ``--release``
  (4 threads, ``--out build/release/mobara_slice``), side by side;
* the chip, ``--only size,placement,routing,power,slack,constrained,
  exceptions,goals --record`` beside them, to write the chip's layout
  figures that the release run's record check compares; its power check
  needs the slice's report and stopped on it, so ``--only power,goals
  --record`` wrote the chip's power once the slice's regular run had
  passed;
* the chip, regular with ``--record`` (8 threads), after the slice's
  regular run;
* the chip, ``--release`` with ``-D slice_report`` set to the slice's
  release report (6 threads), after the power figure was written;
* the own checks of ``make signoff``, as ``make -k`` with its list, once the
  chip's regular run had written its extraction, then ``make handoff``.

The runs are named release_1_5_slice and release_1_5_chip. The slice's
routed DEF (fe0e46b1...) equals that of release 1.4, and the chip's
(ce8ae9c7...) equals that of the development build on which the hold
margin was judged (section 2).

1. Repair
=========

The replaced-hit copy of a rescan entry was taken only while the entry was
allocated. The issue of the entry's last rescan frees it, and with the port
idle after N+1 that issue comes at N+1's edge 5, before N+1 reports a
replaced hit of ring word 2 or 3 in its lane cycle. The copy was then lost,
and a rescan centered on a replaced promoted hit read the copy of an
earlier use of the entry. An entry freed by its last rescan's issue is now
retired until a new hit reserves it, and takes the center flag and the
copy under one condition (commit b9df893; design review, finding 55).

The bench run review (cases replaced, also ``+test=replaced``) gained both
cases, each with the replaced hit in ring words 0 to 3 (commit b5cd171),
with the port idle for 46 receive beats after N+1. On release 1.4's RTL
(abcc5ab) words 0 and 1 pass and words 2 and 3 fail; with the repair all
eight cases pass. The table assertion of the bench's assertion file fires
in case B on release 1.4's RTL (``cluster table: free slot 0 read``) and
not after the repair.

=====  ========================  =====================================  =====================================
Case   Ring word                 Release 1.4                            Release 1.5
=====  ========================  =====================================  =====================================
A      0, 1                      E=1010 n=11 wires 10..12 first 400     same
                                 span 11
A      2, 3                      E=10 n=10 wires 10..12 first 401       E=1010 n=11 wires 10..12 first 400
                                 span 10 (X in no record)               span 11
B      0, 1                      E=1010 n=11 wires 10..11 first 380     same
                                 span 40
B      2, 3                      E=10 n=10 wires 10..11 first 380       E=1010 n=11 wires 10..11 first 380
                                 span 40 (stale copy's charge and       span 40 (the sequential order)
                                 label; table assertion fires)
=====  ========================  =====================================  =====================================

Case A: X (10, 400, 1000) is a neighbor of P (11, 401) alone, N (12, 410)
promotes P, and N+1 (10, 411) replaces X. Case B: P (10, 400, 1000) is
promoted by N (11, 420) alone and replaced by N+1 (10, 421); specification
6.5 case b frees this rescan, so the bench takes the sequential record or
E=1011 n=12 span 41, and the hardware gives the sequential one. Z (9, 440,
3000), whose only neighbor is N+1, is in no record in either release.

The sustained rate stays at 5.000 core cycles per hit in the workload run,
and the power window (76,744 to 242,423 ns) is kept.

2. The first layout
===================

The first build of the release (commit b9df893, in a clone whose build
folder was then reused for the chip only) passed a sign-off run with
``--only slack,electrical`` (setup +0.366 ns, hold +0.061 ns). Its own
checks, started beside a regular chip run, found flat timing with the
kit's later cell Liberty short of hold at the fast corner::

  func   fast       0.726      0.000     -0.014     -0.075      0      0      0  fail
  FLAT TIMING FAIL
  u_core.u_spine.u_table.sums[1101]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)    1.15    1.14   -0.01 (VIOLATED)

Twelve endpoints missed, all scan paths into the SCD pins of the table's
gated sums, and 37 more kept less than 0.02 ns. Over the 1,920 shift-mode
hold endpoints under 0.15 ns, the kit's Liberty gave 0.007 to 0.092 ns
(median 0.038 ns) less slack than the platform's copy that the flow reads,
and the worst of them kept 0.061 ns with the platform's copy. The chip's
flow repaired hold with 0.05 ns of margin, so it rises to 0.12 ns (commit
83c1142, finding 56). The first layout's regular sign-off run and own
checks were stopped. On the new layout:

=================================  ============  ============
Figure                             b9df893       83c1142
=================================  ============  ============
sign-off setup / hold              +0.366 /      +0.338 /
                                   +0.061 ns     +0.102 ns
flat, platform Liberty             +0.317 /      +0.338 /
                                   +0.061 ns     +0.078 ns
flat, kit's later Liberty          +0.064 /      +0.064 /
                                   -0.014 ns     +0.018 ns
transmit late / early (slow)       +0.460 /      +0.458 /
                                   +0.472 ns     +0.473 ns
chip power, window                 73.563 mW     73.579 mW
=================================  ============  ============

3. Verdicts
===========

Both levels give SIGNOFF PASS, in the regular runs and at the release
bars, so release 1.5 is signed off.

=====================  ============================  ============================
Run                    Slice                         Chip
=====================  ============================  ============================
regular, ``--record``  SIGNOFF PASS, 28 checks       SIGNOFF PASS, 31 checks
``--release``          SIGNOFF PASS, 29 checks       SIGNOFF PASS, 32 checks
=====================  ============================  ============================

Every mode (func, shift, capture, bist) passes at the slow, typical and
fast corners at both levels. The chip's DRC (3,688 s in the regular run,
with the kit's extra rules; 1,799 s at the release bars), LVS, antenna, IR,
crossings (20 items), power goal and record checks pass (18 of 18 figures
within 2% of the record at the release bars). The ``rtl`` check passes with
7 items::

  PASS  rtl          7 of 7 items passed, 2490 s
        note: not a full proof: 3 of 18515 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed, 2596 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
  SIGNOFF PASS mobara_chip: 31 passed; not applicable: frozen, faults, record
  SIGNOFF PASS mobara_chip: 32 passed; not applicable: frozen, faults   (--release)

The chip's mutants reach 90.0% (27 of 30) in the regular run and 86.7%
with the design's bench alone, which binds at the release bars; there
survivor 10 (the slice memory test's clear held at 1), which only the
memory-test fault bench catches, joins survivors 12, 14 and 28, as at
release 1.4. The control mutants reach 75% (80% at release 1.4). The
slice's mutants reach 86.7% (control 95%). No pending row is left.

4. Power
========

The power check runs the workload at the typical corner, in the steady
window of runs/power_baseline.rst (76,744 to 242,423 ns). The chip's
figure is the chip run's own, with each slice counted from its passing
run.

=========================  ==========  ==========
Chip power, window (mW)    1.4         1.5
=========================  ==========  ==========
clock                      6.173       6.363
sequential                 10.990      11.000
combinational              2.566       2.525
macro (six slices)         40.034      40.034
pad                        12.083      13.656
total                      71.846      73.579
=========================  ==========  ==========

The total is 75.1% of release 1.2's 97.917 mW, under the goal of 78.33 mW.
The pads draw 1.57 mW more than at release 1.4: the four scan output pads,
which follow the last flip-flop of their chains in function mode (finding
47), draw 1.772 mW together (0.20 mW at release 1.4), as the new layout's
chains end on other registers. The clock network draws 0.19 mW more. Each slice draws 6.672 mW, as at
release 1.4.

5. Timing and area
==================

Worst setup and hold slack (ns) at sign-off are given below, by mode and
corner. Bist shares func's figures, and capture shares shift's. The
slice's figures equal release 1.4's.

==========  ======  ===============  ===============  ===============
Mode        Corner  chip 1.4         chip 1.5         slice 1.5
==========  ======  ===============  ===============  ===============
func, bist  slow    +0.249 / +0.311  +0.338 / +0.346  +0.254 / +0.217
func, bist  typ     +0.465 / +0.171  +0.651 / +0.194  +0.725 / +0.167
func, bist  fast    +0.574 / +0.076  +0.735 / +0.102  +1.181 / +0.075
shift, cap  slow    +0.993 / +0.311  +1.132 / +0.346  +3.230 / +0.217
==========  ======  ===============  ===============  ===============

=============================  ==============  ==============
Figure                         chip 1.4        chip 1.5
=============================  ==============  ==============
synthesized cells              25,460          25,694
logic cells                    24,271          24,437
registers                      5,943           5,945
clock gates                    141             141
cell area (um2)                653,913         655,900
placed cells                   34,866          35,160
wire length (um)               2,177,725       2,231,774
routed utilization             54.8%           54.9%
static IR drop                 0.966%          0.958%
=============================  ==============  ==============

The two new registers are the retired flags of the two rescan entries. The
static IR drop is the worst of VDD and VSS at the typical corner, with
ideal supplies at the pads. The chip's scan chains are 2,369, 2,370, 2,370
and 2,370 flip-flops long, with 14 lockup latches (13 at release 1.4), and the slice's chain
589.

6. Own checks
=============

The own checks of ``make signoff`` ran from the same clone, as ``make -k``
with the list of ``make signoff``, once the chip's regular run had written
its extraction. No target failed, and each fault target failed as it
should.

=====================================  ====================================================
Check                                  Result on release 1.5's layouts
=====================================  ====================================================
scan flush, chip / slice               four chains with 9,478 cycles of delay for 9,479
                                       flip-flops, one on the falling edge; slice 589;
                                       a swapped scan input is caught at both levels
SRAM read-data capture                 CAPTURE PASS at both levels; a buffered read-data
                                       net fails
four-state reset, memory-test faults   pass; the stuck state-bank bit of slice 3 is found
routed floorplan                       FLOORPLAN PASS, utilization 54.9%, chains 2,369 to
                                       2,370, keep-out empty
flat timing, platform / kit Liberty    +0.338 / +0.064 ns setup, +0.078 / +0.018 ns hold
board timing                           transmit late data +0.458 ns, early +0.473 (slow);
                                       receive setup +1.251, hold +0.996 (slow)
capture timing                         CAPTURE TIMING PASS at both levels
capture simulation                     pass at both levels, without delays and with the
                                       slow and fast corners' delays (chip 8 patterns,
                                       71,304 bits; slice 12 patterns, 6,948 bits)
EM                                     EM PASS at both levels (chip Metal1 at 0.333 of its
                                       limit at most)
pad list                               72 pads, equal to the specification's pin table
decision bank proof                    PASS (unbounded)
table and hold assertions              every bench case passes with them bound in
slice clock gating proof               EQUIVALENT against release 1.2; fault copies fail
late cluster (``check-early-close``)   one record of wires 200 to 202, BENCH PASS
mutant 12 proof                        PASS; the loaded-bit copy fails
receive reset with skew                no drop counted by RX_RESET or PIPE_RESET; the
                                       copy that toggles on the unregistered drop fails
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
  pads follow their chains' last registers in function mode, 1.77 mW in
  this layout) of the design review.
- The chip's clock gating proof against release 1.2 runs at release 1.3's
  commit only.
