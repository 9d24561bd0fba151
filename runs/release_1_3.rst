============================================================
Release 1.3: power recovery by clock gating, the release run
============================================================

Release 1.3 is commit 8c953c8. It was built from a clean clone of that
commit with an empty build folder on 2026-12-24, with no change pulled in
during the run. The flow ran as ``make slice-views chip-gds`` (the
prerequisites of ``make signoff``; slice at 5 threads, chip at 8, as the
flow pins them), then ``make signoff SIGNOFF_FLAGS=--record``, whose
sign-off runs wrote the records that ``runs/signoff.csv`` now holds. The
two ``--release`` runs are the two commands of ``make release``, started by
hand once the regular slice run had passed, so that they ran beside the
regular chip run. Before the chip's release run, one run of the chip with
``--only size,placement,routing,power,slack,constrained,exceptions,goals
--record`` wrote the chip's layout figures, which its record check compares
(its goals check stopped on the bench figure, which that run leaves out). The runs are named release_1_3_slice and
release_1_3_chip.

The layouts equal those of the development build on which the flow's
settings were judged: the slice's routed DEF (8e500db8...), the chip's
synthesized netlist (ea353316...) and routed DEF (e542d530...) have the
same checksums.

1. Verdicts
===========

=====================  ===================================  =========================================
Run                    Slice                                Chip
=====================  ===================================  =========================================
regular, ``--record``  SIGNOFF PASS, 28 checks              SIGNOFF OPEN, 29 passed, open: rtl, mutants
``--release``          SIGNOFF PASS, 29 checks              SIGNOFF FAIL, 30 passed, failed: rtl, mutants
=====================  ===================================  =========================================

Every mode (func, shift, capture, bist) passes at the slow, typical and
fast corners at both levels, and the chip's DRC (5,273 s), LVS, antenna,
IR, power goal and record checks pass. At the release bars the pending
rows do not count, so the two open items fail there::

  OPEN  rtl       read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  OPEN  mutants   all: 83.333 % (at least 85), 25 of 30 caught
  FAIL  mutants   all: 80 % (at least 85), 24 of 30 caught      (--release)

The ``rtl`` row is a fault of the check (``tool:`` in signoff/pending):
Yosys's memory mapping refuses the gated arrays, whose write ports are on
different clocks. ``make check-rtl-equiv`` stands in for it. The mutants
miss 85% by one mutant in the regular run and by two at the release bars,
which count the locked bench alone. The survivors of the regular run are
12, 14, 19, 28 and 29, and each has an own check (section 4). The release
run adds survivor 10 (the slice memory test's clear held at 1), which the
extra bench's memory-test fault run catches in the regular run and
``make check-bist-fault`` catches too.

2. Power
========

The power check runs the workload at the typical corner. The window is the
steady stream of runs/power_baseline.rst (76,744 to 242,423 ns). The chip's
windowed figure is sign-off's own, with each slice counted from its passing
run. The whole-run figures come from a run of each level with
``--only power`` and a copy of the configuration without the window, in
the clone's build folder; the chip's whole-run figure adds six times the
slice's, as the baseline's does, because that chip run had no passing slice
run to read. Release 1.2's figures are the baseline's.

=========================  ==========  ==========  ==========  ==========
Chip power (mW)            1.2 window  1.3 window  1.2 whole   1.3 whole
=========================  ==========  ==========  ==========  ==========
clock                      10.720      5.714       10.726      5.599
sequential                 26.465      10.367      26.221      9.524
combinational              2.454       2.514       1.554       1.589
macro (six slices)         45.590      40.740      35.379      29.923
pad                        12.687      14.382      11.803      12.712
total                      97.917      73.717      85.683      59.346
=========================  ==========  ==========  ==========  ==========

The chip draws 75.3% of the baseline in the window, under the goal of
78.33 mW (80%), and 69.3% over the whole run. By part, the top level's
registers and clock fall from 37.185 to 16.081 mW in the window. The slice,
below, falls from 7.598 to 6.790 mW.

=========================  ==========  ==========  ==========  ==========
Slice power (mW)           1.2 window  1.3 window  1.2 whole   1.3 whole
=========================  ==========  ==========  ==========  ==========
clock                      1.173       1.092       1.173       1.061
sequential                 3.343       2.570       3.205       2.383
combinational              0.530       0.576       0.321       0.347
macro                      2.552       2.551       1.197       1.197
total                      7.598       6.790       5.896       4.987
=========================  ==========  ==========  ==========  ==========

The pads draw 1.7 mW more than at release 1.2. Almost all of it is in two
scan output pads (u_pad_scan_out_2, 1.446 mW, and u_pad_scan_out_3,
1.051 mW): in function mode each scan output follows the last flip-flop of
its chain, and the stitcher now ends those two chains on registers that
toggle in the workload. Gating scan_out with scan_en would save it; it is
listed as finding 47 of the design review. Against run gating_1 (70.387 mW),
the slices add 1.1 mW (their repair for the kit Liberty, section 3), these
pads 1.9 mW and the top-level logic 0.4 mW.

3. Timing, area and clocks
==========================

Worst setup and hold slack (ns) at sign-off, by mode and corner, are given
below. Shift and capture share their figures, and bist shares func's.

==========  ======  ===============  ===============  ===============  ===============
Mode        Corner  chip 1.2         chip 1.3         slice 1.2        slice 1.3
==========  ======  ===============  ===============  ===============  ===============
func, bist  slow    +0.236 / +0.324  +0.059 / +0.330  +0.172 / +0.244  +0.082 / +0.248
func, bist  typ     +0.560 / +0.209  +0.361 / +0.172  +0.842 / +0.147  +0.802 / +0.171
func, bist  fast    +0.665 / +0.099  +0.517 / +0.078  +1.222 / +0.084  +1.225 / +0.103
shift, cap  slow    +1.504 / +0.324  +0.650 / +0.330  +2.112 / +0.244  +1.983 / +0.248
shift, cap  typ     +4.590 / +0.209  +4.090 / +0.172  +2.995 / +0.147  +2.909 / +0.171
shift, cap  fast    +6.165 / +0.099  +5.869 / +0.078  +3.498 / +0.084  +3.448 / +0.103
==========  ======  ===============  ===============  ===============  ===============

The chip's worst setup path is the transmit output tx_data[6] against the
forwarded tx_clk, a board-window path. Release 1.2's worst path, from the
input FIFO's read pointer through the head tick compare to the idle
timer's armed register, now has +1.085 ns at the slow corner (+0.882 with
the kit's later Liberty), and the tick scheduler's head index from the
read pointer +0.566 (+0.261). These two come from the development build
whose layouts have the same checksums, timed flat with a report to their
endpoints.

Flat timing (both levels as one netlist, ``make check-flat-timing``) gives
+0.059 ns setup and +0.078 ns hold, and with the kit's later cell Liberty
(``make check-flat-timing-kit``) +0.014 and +0.013. Both worst setup paths
are tx_data[6]. The longest internal path, the slice's probe stage into a
write-buffer word (u_core.u_slice2 buffer_state[22]), has +0.28 ns with the
platform's Liberty and +0.04 with the kit's, which times it about 3%
slower. Release 1.2 had +0.054 ns with the kit's Liberty. The margin is
held by the slews, which both levels now keep within a fifth of the
cells' limit, and the repair margins (0.4 ns at the slice, 0.3 at the
chip).

=============================  ==============  ==============  ==============  ==============
Figure                         chip 1.2        chip 1.3        slice 1.2       slice 1.3
=============================  ==============  ==============  ==============  ==============
cell area (um2)                634,690         588,082         71,388          73,568
utilisation (sign-off, %)      61.6            60.5            127.4           128.5
placed cells                   38,718          30,812          4,245           4,349
wire length (um)               2,218,658       1,989,959       259,836         278,599
static IR drop                 1.063%          0.967%          0.058%          0.040%
clock latency (ns)             2.003           2.381           0.912           0.984
clock skew (ns)                0.761           0.719           0.098           0.048
=============================  ==============  ==============  ==============  ==============

The chip's scan chains are 2,252, 2,254, 2,254 and 2,254 flip-flops long
(release 1.2: 2,248 to 2,249), with 13 lockup latches as at release 1.2,
and the slice's chain 589. The chip's clock gates are 109, each slice's 8;
the per-gate latency and skew are in the flow's reports
``6_final_clock_gates.rpt`` of each level.

4. Own checks and hand-off
==========================

``make signoff`` runs the own checks after the two sign-off runs. When this
record was written (22:30 UTC) it had not finished: the capture
simulation's fault target and the epoch-step hold assertions were still
running. A first ``make handoff``, started beside it, stopped on the chip's
capture logs, which did not exist yet; run again once they did, it
completed (48 files in its manifest). The last four checks of the list
(gating proof, survivor bench and proof, RTL equivalence, with their fault
targets) were run from the same clone by ``make -k`` beside it and passed.
Every check that finished passed, and each of its fault targets failed as it
should. On run gating_1's layouts the capture fault target and the hold
assertions had passed. The figures are below.

=====================================  ====================================================
Check                                  Result on release 1.3's layouts
=====================================  ====================================================
scan flush, chip / slice               chains of 2,252, 2,254, 2,254 and 2,254 cycles, one
                                       falling-edge flip-flop; slice 589; faults caught
four-state reset, memory-test faults   pass; the stuck state-bank bit of slice 3 is found
routed floorplan                       FLOORPLAN PASS
flat timing, platform / kit Liberty    +0.059 / +0.014 ns setup, +0.078 / +0.013 ns hold
board timing                           transmit late data +0.059 ns (slow), early
                                       +0.635; receive setup +1.296, hold +1.147; SPI
                                       over 7 ns
capture timing                         pass at both levels
capture simulation                     pass at both levels, without delays and with the
                                       slow and fast corners' delays; the fault target was
                                       still running at the time of this record
EM                                     EM PASS at both levels (chip Metal1 0.388 of its
                                       limit at most)
pad list                               72 pads, equal to the specification's pin table
decision bank proof                    PASS (unbounded)
table assertion                        every bench case passes with it bound in
hold assertions                        not reached at the time of this record
clock gating proof                     EQUIVALENT at both levels, fault copies fail
survivor bench and proof               mutant 29 caught, mutant 12 proved equivalent
RTL against routed netlist             EQUIVALENT in both links, fault copies fail
=====================================  ====================================================

``make check-early-close`` was not run: it is a listed miss and fails on
the design (design review, finding 42).

5. Open
=======

- ``mobara_chip:rtl`` (``tool:``): the sign-off check's reader refuses the
  gated arrays. ``make check-rtl-equiv`` stands in.
- ``mobara_chip:mutants``: 83.3% in the regular run and 80.0% with the
  locked bench alone, against 85%. Survivors 12 (proved to change no
  output), 14 (scan flush), 19 (gating proof), 28 (decision bank proof),
  29 (survivor bench), and 10 at the release bars (memory-test fault run).
- Findings 42, 46 and 47 of the design review: the early close across a
  long tick gap, the table function that reads module variables, and the
  scan output pads that toggle in function mode.
- The transmit window's late-data margin at the slow corner is 0.059 ns
  (board timing, and flat timing's worst path at both Liberty revisions).
