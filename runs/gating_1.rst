================================================
Gating run 1: release 1.3 layouts and sign-off
================================================

Both levels were built from the clock-gated RTL (commit 4b3d582 and the
records after it) in one build folder at 8 threads, and judged with
``signoff run ... --record``. This is a development run, not the release
run from a clean checkout.

1. Results
==========

The slice gave SIGNOFF PASS with 28 checks. The chip gave SIGNOFF FAIL:
``rtl``, ``antenna`` and ``mutants`` failed and are listed in
signoff/pending, and ``drc`` and ``lvs`` could not run because the chip's
GDS with seal ring and fill had not been written when the run started::

  ERROR rtl   read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  FAIL  antenna  net11910 on Metal4 at u_core.u_slice4/cmd_tick[11] (ratio 287.46, at most 200.00)
  FAIL  mutants  all: 83.333 % (at least 85), 25 of 30 caught
  ERROR drc   files.gds: there is no file build/chip/final/mobara_chip.gds

Every other check passed, the power goal among them.

The power in the steady window, against the baseline of
runs/power_baseline.rst, is given below.

=========================  ==============  ==============
Chip, window (mW)          release 1.2     release 1.3
=========================  ==============  ==============
slices (six)               45.590          39.632
top-level registers        26.465          10.386
top-level clock            10.720          5.793
pads                       12.687          12.476
top-level logic            2.454           2.100
total                      97.917          70.387
=========================  ==============  ==============

The chip draws 71.9% of the baseline, under the goal of 78.33 mW. The
slice draws 6.605 mW against 7.598. The whole run was not measured again.

=========================  ==============  ==============
Figure                     release 1.2     release 1.3
=========================  ==============  ==============
slice setup / hold, ns     +0.172 / +0.084  +0.040 / +0.082
chip setup / hold, ns      +0.236 / +0.099  +0.377 / +0.086
chip IR drop (window)      --              0.93%
slice cell area, um2       71,388          68,203
chip cell area, um2        634,690         578,687
chip lockup latches        13              12
chain lengths              2,247-2,261     2,253-2,254
gates (top / each slice)   0 / 0           109 / 8
=========================  ==============  ==============

2. Clock gates
==============

After the tree, the worst setup slack at a gate's enable at the slow corner
was 1.280 ns at the chip (109 gates, median 2.675 ns) and 2.616 ns in the
slice. On the final chip the gated sinks of clk arrive from 4.064 to
4.269 ns and the free ones from 4.051 to 4.212 ns (skew 0.218 ns over all
5,493 flip-flops); the rx_clk FIFO banks arrive within the free registers'
spread (0.110 ns over 733). The gating proof passed at both levels against
release 1.2's netlists, and its fault targets failed as they must.

3. Not done in this run
=======================

DRC and LVS of the chip, the own checks that read the sign-off extraction
(flat, board and capture timing, capture simulation, EM), the hand-off and
the release run from a clean checkout were not run. The first try of the
register file's gates, which opened in reset, failed the gating proof at
the chip on the configuration registers, and those banks were returned to
the free clock before this run.
