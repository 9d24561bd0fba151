==================================================
Power baseline: release 1.2 in the steady window
==================================================

Release 1.2 was measured again on its own layouts, those that its release
run built (``make eco`` in a clone of 942cfdc and later record commits,
build folder kept), with the sign-off configurations of commit 2aab929.
That commit adds only the ``[power]`` window to the sign-off settings. The
runs were ``signoff run ... --only power,ir`` at each level, the chip's with
the slice's run as its slice report, at 4 and 8 threads.

1. The window
=============

The window is the steady stream of the workload run: the 2,400 hits sent at
the sustained limit, with the four pairs of counter reads over SPI that run
beside them. It starts when the bench starts that stream and ends when the
last hit of it has been sent, as a probe module that watched the bench's
``background_done`` flag printed in a run of the locked bench on the
release 1.2 RTL::

  PROBE stream_start 76743.4
  PROBE stream_end 242423.4

The configurations take ``from_ns = 76744`` and ``to_ns = 242423``, 22,090
cycles of clk out of the run's 320,253 ns. The bench is locked and runs the
same on every build, so the window holds for release 1.3 too. Sign-off
confirms it in its note::

  note: activity is counted from 76744 to 242423 ns of the run's 320253

2. Figures
==========

The figures below come from ``scripts/power_parts.py`` on each run's
``report.json`` and ``power/instances.tsv``. The whole-run figures are
those of the release 1.2 run (runs/release_1_2.rst).

=========================  ==============  ==============  ==============  ==============
Power (mW), typical        slice, window   slice, whole    chip, window    chip, whole
=========================  ==============  ==============  ==============  ==============
clock                      1.173           1.173           10.720          10.726
sequential                 3.343           3.205           26.465          26.221
combinational              0.530           0.321           2.454           1.554
macro                      2.552           1.197           45.590 (a)      35.379
pad                        0               0               12.687          11.803
total                      7.598           5.896           97.917 (a)      85.683
=========================  ==============  ==============  ==============  ==============

(a) Sign-off adds each slice copy's own run's power at the chip only when
that run says PASS. The slice's windowed run could not: in the release 1.2
clone its lock check fails (the bench there predates the locked one) and
its record check fails on the new power figure (7.598 mW, recorded 5.896).
The chip's windowed run therefore counted no power in the slices
(``macro_power_mw`` 0, ``power_mw`` 52.327 mW), and the table adds six
times the slice's windowed figure, as sign-off does with a passing run:
52.327 + 6 x 7.598 = 97.917 mW.

By part, at the chip:

=========================  ==============  ==============
Part (mW)                  window          whole run
=========================  ==============  ==============
slices (six)               45.590          35.379
top-level registers        26.465          26.221
top-level clock            10.720          10.726
pads                       12.687          11.803
top-level logic            2.454           1.554
=========================  ==============  ==============

In the window the slices draw 29% more than over the whole run, because
their memories are read on every probe, while the top level's registers and
clock draw the same: every register of release 1.2 is clocked on every
cycle, idle or not. The target of release 1.3 is 80% of the windowed
baseline, 78.33 mW at the chip.

The static IR drop of these runs (slice 0.057%, chip 0.564% with no slice
current) is not a baseline: the chip's figure misses the slices' current
for the reason in (a).

3. Register duty
================

``make power-duty`` ran the workload case on the release 1.2 RTL (as folded
at 1cc7e4e) with the core dumped over the window, and
``scripts/register_duty.py`` counted for each register bank the share of
clk edges after which its value changed. Release 1.2 has no load-enable
signal, so this is the lower bound of each bank's load-enable duty. Bits by
duty band:

===========  ========  ========  ========  ========  ========
Level        < 5%      5-20%     20-50%    > 50%     total
===========  ========  ========  ========  ========  ========
top level    4,383     829       149       132       5,493
each slice   269       86        203       31        589
===========  ========  ========  ========  ========  ========

The largest idle banks at the top level are given below.

==========================================  ======  ===============
Bank                                        bits    duty
==========================================  ======  ===============
cluster table ``sums[0..15]``               74 x 16 0 to 1.9%
cluster table ``parent``, ``state``         80, 32  0 to 0.15%
rescan queue ``low_tick`` (80 words)        640     1.4 to 6.3%
input FIFO ``storage[0..15]`` (rx_clk)      41 x 16 0.9%
record FIFO ``storage[0..7]``               64 x 8  0.04%
burst window ``stamp[0..15]``               16 x 16 0.02%
event counters ``counter[0..4]``            32 x 5  0 to 10.9%
busy counter ``counter[5]``                 32      78.5%
==========================================  ======  ===============

In each slice the write-buffer entries change on 2.5 to 5.5% of cycles,
while the lanes' registers change on 27% and the memory capture registers
on 27 to 38%.
