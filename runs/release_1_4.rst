==================================================================
Release 1.4: five RTL repairs and the slice's configuration inputs
==================================================================

Release 1.4 is commit 3abb928. It was built from a clean clone of that
commit with an empty build folder on 2026-12-25, with no change pulled in
during the run. The flow ran as ``make slice-views chip-gds`` (slice at 5
threads, chip at 8, as the flow pins them; 15 minutes in all), then
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=6 OWN_CHECKS=``, whose
slice run passed and wrote its records. Its chip run stopped at once on
files that a chip run of the first build (section 2), stopped just before,
had left in the new build folder, so the same command (``signoff run signoff/mobara_chip.toml -j 6 --record``)
was started by hand on an emptied folder. The own checks of ``make
signoff`` were started by hand beside it, as ``make -k`` with the same list,
and those that read the chip's extraction or the slice's report were run
again once these existed. The slice's ``--release`` run is the first
command of ``make release``, at 4 threads. The chip's ``--release`` run is its second
command, started before the slice's release run had ended, so it read the
slice's regular sign-off report (``-D slice_report``) in place of the
release one; both judge the same slice layout. Before it, a run of the chip
with ``--only size,placement,routing,power,slack,constrained,exceptions,goals
--record`` wrote the chip's layout figures, which its record check
compares. The runs are named release_1_4_slice and release_1_4_chip.

The layouts are those on which release 1.4's flow settings were judged:
the slice's routed DEF (7a0ef7fb...) equals that of the development build,
and the chip was judged at the slow corner's slack on this build before the
sign-off runs started.

1. Repairs
==========

Items 1 to 4 each have a case in the chip testbench that failed on release
1.3's RTL and passes on release 1.4's. The bench holds at most twelve runs,
so the new cases run inside existing runs and can also be run alone. Item
5 has a simulation with delays on the reset, and item 6 the slice's
sign-off without the exception.

======  ==========================================  ===================================  ==========================================
Item    Cause mended                                Case (run)                           Release 1.3, then 1.4
======  ==========================================  ===================================  ==========================================
1       the rescan entry kept a hit that the next   replaced (in review), six cases      E=10 n=10 first 101, X lost; merge case
        new hit replaced only if N's promotion                                           split in two records; now E=1010 n=11
        mask named it; now every replaced hit is                                         first 100, and one record E=4112 n=25
        kept and tested by each rescan
2       a root waiting for the record FIFO          close_wait (in output), four         8 hits dropped, E=23 and E=9; now no
        stopped the close time; now roots wait in   passes                               drop, one record E=40 n=40 first t+3
        generations while it moves on                                                    span 39, in close-time order
3       one stamp aged per cycle against a moving   alarm (in output)                    18 rises of the pin, window write 19.3
        close time; now all 16 every cycle                                               cycles after edge 40; now none, and at
                                                                                         most 5.0 cycles
4       first tick chosen by the sign of a 16-bit   extents (in epoch)                   first tick 1032; now 1000
        difference; now by age (also the close
        test, finding 42)
5       drop_toggle sampled logic under an          make check-rx-reset (0.3 ns of       drop_toggle moved once, HITS_DROPPED
        asynchronous reset; now a register under    skew, reset 0.15 ns ahead of the     2 -> 3; now 0 moves
        that reset drives it                        edge); resets run, full-rate trials
6       slice cfg inputs excepted as static; now    slice sign-off without the           exceptions 8 -> 7, excepted endpoints
        single-cycle inputs with 3.1 ns budgets     exception                            56 -> 0; setup +0.082 -> +0.254 ns
======  ==========================================  ===================================  ==========================================

The sustained rate is 5.000 core cycles per hit in the workload run, and
its stream starts and ends at 76,743.4 and 242,423.4 ns, as at release 1.3,
so the power window (76,744 to 242,423 ns) is kept.

The sign-off ``rtl`` check could not read release 1.3's clock-gated
arrays, which its memory mapping refuses. Declared as packed arrays, with
every access unchanged, they are plain registers there, and the check
passes. Two one-bit arrays of the rescan queue, which the check's reader
numbered in reverse, are packed vectors too.

2. The first layout
===================

The first build of the release (commit 0965de0, same flow) passed every
check of a run with ``--only size,placement,routing,slack,constrained,
exceptions`` but the transmit window::

  FAIL  slack  94 of 96 items passed
    fail output_setup/func/slow_1p08V_125C: -0.11005 ns (at least 0),
         u_core.u_tx.tx_data[7]$_DFFE_PN0P_/Q to tx_data[7]; 2 of 16 endpoints miss

The data registers were clocked 0.52 ns after the divider register, and
each data path carried a delay cell of 0.34 ns at the slow corner, put in
while the forwarded clock still passed through inverters. The early side
kept 0.638 ns (slow) and 0.678 ns (fast). Commit 3abb928 removes the delay
cells (design review, finding 54). Before the sign-off runs, a slack run on
the new layout gave:

===============================  ============  ============
Transmit window, worst (ns)      0965de0       3abb928
===============================  ============  ============
late side, slow (tx_data[7])     -0.110        +0.249
late side, fast                  +0.398        +0.574
early side, slow                 +0.638        +0.353
early side, fast                 +0.678        +0.555
===============================  ============  ============

That first run's own checks and regular sign-off were stopped.

3. Verdicts
===========

Both levels give SIGNOFF PASS, in the regular runs and at the release
bars, so release 1.4 is signed off.

=====================  ============================  ============================
Run                    Slice                         Chip
=====================  ============================  ============================
regular, ``--record``  SIGNOFF PASS, 28 checks       SIGNOFF PASS, 31 checks
``--release``          SIGNOFF PASS, 29 checks       SIGNOFF PASS, 32 checks
=====================  ============================  ============================

Every mode (func, shift, capture, bist) passes at the slow, typical and
fast corners at both levels. The chip's DRC (2,941 s in the regular run,
with the kit's extra rules; 1,960 s at the release bars), LVS, antenna, IR,
crossings (20 items, the narrowed receive reset among them), power goal and
record checks pass. The ``rtl`` check passes with 7 items::

  PASS  rtl          7 of 7 items passed, 3002 s
  PASS  mutants      2 of 2 items passed, 3134 s
        note: all: 86.7% by the design's own bench alone, which is what binds at a release
  SIGNOFF PASS mobara_chip: 31 passed; not applicable: frozen, faults, record
  SIGNOFF PASS mobara_chip: 32 passed; not applicable: frozen, faults   (--release)

The chip's mutants reach 90.0% (27 of 30) in the regular run and 86.7%
with the design's bench alone, which binds at the release bars; there
survivor 10 (the slice memory test's clear held at 1), which only the
memory-test fault bench catches, joins survivors 12, 14 and 28. Each
survivor has an own check (tests/cases/survivors/README.rst). The slice's
mutants reach 86.7% (control 95%). No pending row is left, so
``signoff/pending`` is gone.

4. Power
========

The power check runs the workload at the typical corner, in the steady
window of runs/power_baseline.rst (76,744 to 242,423 ns). The chip's
figure is the chip run's own, with each slice counted from its passing
run.

=========================  ==========  ==========
Chip power, window (mW)    1.3         1.4
=========================  ==========  ==========
clock                      5.714       6.173
sequential                 10.367      10.990
combinational              2.514       2.566
macro (six slices)         40.740      40.034
pad                        14.382      12.083
total                      73.717      71.846
=========================  ==========  ==========

The total is 73.4% of release 1.2's 97.917 mW, under the goal of 78.33 mW.
The top level's registers and clock draw 1.1 mW more than at release 1.3
(the rescan copies, the table's generations and the alarm's compares). The
pads draw 2.3 mW less, because the scan chains now end on other registers
(finding 47 stays open). Each slice draws 6.672 mW (6.790 at release 1.3).

5. Timing and area
==================

Worst setup and hold slack (ns) at sign-off are given below, by mode and
corner. Bist shares func's figures, and capture shares shift's.

==========  ======  ===============  ===============  ===============  ===============
Mode        Corner  chip 1.3         chip 1.4         slice 1.3        slice 1.4
==========  ======  ===============  ===============  ===============  ===============
func, bist  slow    +0.059 / +0.330  +0.249 / +0.311  +0.082 / +0.248  +0.254 / +0.217
func, bist  typ     +0.361 / +0.172  +0.465 / +0.171  +0.802 / +0.171  +0.725 / +0.167
func, bist  fast    +0.517 / +0.078  +0.574 / +0.076  +1.225 / +0.103  +1.181 / +0.075
shift, cap  slow    +0.650 / +0.330  +0.993 / +0.311  +1.983 / +0.248  +3.230 / +0.217
==========  ======  ===============  ===============  ===============  ===============

The chip's worst setup path is still the transmit window (tx_data[7]
against tx_clk). The slice's two configuration inputs are timed as
ordinary inputs, and its exceptions fall from 8 to 7 (no excepted
endpoint).

=============================  ==============  ==============  ==============  ==============
Figure                         chip 1.3        chip 1.4        slice 1.3       slice 1.4
=============================  ==============  ==============  ==============  ==============
synthesized cells              22,505          25,460          2,542           2,512
registers                      5,493           5,943           589             589
clock gates                    109             141             8               8
cell area (um2)                588,082         653,913         73,568          73,211
utilisation (sign-off, %)      60.5            62.1            128.5           128.3
placed cells                   30,812          34,866          4,349           4,311
wire length (um)               1,989,959       2,177,725       278,599         256,747
static IR drop                 0.967%          0.966%          0.040%          0.046%
=============================  ==============  ==============  ==============  ==============

The static IR drop is the worst of VDD and VSS at the typical corner, with
ideal supplies at the pads. The chip's scan chains are 2,369, 2,369, 2,369
and 2,370 flip-flops long, with 13 lockup latches, and the slice's chain
589.

6. Own checks
=============

The own checks of ``make signoff`` ran from the same clone beside the
sign-off runs. Those that read the chip's extraction (flat, board and
capture timing, the capture simulations with routed delays) and the EM
check, which reads the slice's sign-off report, first stopped on inputs
that did not exist yet and were run again once they did. Every check
passed, and each fault target failed as it should.

=====================================  ====================================================
Check                                  Result on release 1.4's layouts
=====================================  ====================================================
scan flush, chip / slice               four chains with 9,476 cycles of delay for 9,477
                                       flip-flops, one on the falling edge; slice 589;
                                       a swapped scan input is caught at both levels
SRAM read-data capture                 CAPTURE PASS at both levels; a buffered read-data
                                       net fails
four-state reset, memory-test faults   pass; the stuck state-bank bit of slice 3 is found
routed floorplan                       FLOORPLAN PASS, utilization 54.8%, chains 2,369 to
                                       2,370
flat timing, platform / kit Liberty    +0.249 / +0.064 ns setup, +0.076 / +0.033 ns hold
board timing                           transmit late data +0.249 ns, early +0.353 (slow);
                                       receive setup +1.189, hold +1.010 (slow)
capture timing                         CAPTURE TIMING PASS at both levels
capture simulation                     pass at both levels, without delays and with the
                                       slow and fast corners' delays
EM                                     EM PASS at both levels (chip Metal1 at 0.338 of its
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
1.4's repairs change the top level's function, and the proof stays at
release 1.3's commit.

7. Open
=======

- Findings 46 (a cluster-table function that reads module variables, which
  an event-driven RTL simulation can follow late) and 47 (the scan output
  pads follow their chains' last registers in function mode, 0.20 mW in
  this layout) of the design review.
- The chip's clock gating proof against release 1.2 runs at release 1.3's
  commit only.

``make handoff`` completed in the release clone after the sign-off runs,
with 47 files in its manifest.
