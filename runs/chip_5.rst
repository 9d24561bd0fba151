===========================================================
Chip run 5: first route to GDS and first sign-off run
===========================================================

Run 5 takes the chip of commit 7cb53f0 from synthesis through clock trees,
routing and the kit's seal ring to a filled GDS, with the slice rebuilt
from the same commit, and runs the sign-off command on it once. An earlier
route of the same commit on another machine reported 19 router violations;
its database was lost with that machine, and this rebuild (8 threads) left
none.

1. Layout
=========

Global routing used 10.5% of the signal tracks with no overflow. The
tightest place, at (1426, 1354) um in the spine, reached 108% of what the
detailed router can fill over one gcell, and no gcell of the die went
over 100%. Detailed routing ended with no violation and the router's
antenna check with none.

===========================  ==========================
Figure                       Run 5
===========================  ==========================
global route overflow        0
router violations            0
design area (flow's count)   2,500,827 um2, 62%
transmit delay cells         10
lockup latches               2
===========================  ==========================

2. Timing
=========

The flow's own final report times the chip with its layout constraints,
in which the test pins are free and every mode's paths are timed at the
core period together. It read setup WNS -1.40 ns (TNS -5.72 ns, 9
endpoints), no hold miss, 79 slew and 48 capacitance misses. The setup
misses are scan outputs timed at 7.5 ns behind a 4.5 ns pad into 10 pF,
the reset pin through the release multiplexers, which the shift mode
times at 40 ns, and receive inputs with both corners loaded in one
session. The slew and capacitance misses are the output pads into the
board load, which the sign-off configuration lists under
[[timing.macro_pin]].

The sign-off command's timing group, each mode and corner alone, passed:

::

  PASS  slack        72 of 72 items passed
  PASS  electrical   28 of 28 items passed
  PASS  clocks       27 of 27 items passed
  figures: period_ns=7.5 setup_slack_ns=0.07882 hold_slack_ns=0.10067

3. Sign-off findings
====================

The whole sign-off run failed these checks. Each is fixed in run 6 by
the change given.

==============  ===============================================  ==========================================
Check           Finding                                          Change
==============  ===============================================  ==========================================
parasitics      net scan_lockup_1 partly unannotated             the lockup output net is named apart
                                                                 from its latch; the timer took the
                                                                 instance for the net
structure       the two lockup latches not listed                [[allow]] latch for scan_lockup_*
antenna         4 nets at slice inputs over the ratio of 200     a diode beside each slice input and
                (246, 225, 205 and one more)                     each gate driven by a slice
crossings       a synchronizer's first stage fed a lockup        no clock domain of a chain ends on a
                latch; scan_out[3] read an SPI register          first stage; the clk domain is
                                                                 stitched last
equiv           the slices' scan inputs differ from synthesis    listed under [[inserted]]
routing         48 ports on TopMetal2                            ports drawn on the bond pads' Metal5
rtl             copy_valid[0..1], issued_copy and the slices'    open, see below
                cmd_self_valid differ from the RTL
==============  ===============================================  ==========================================

The rtl finding is under study: the gate-level bench passes, and equiv
(final against synthesized netlist) passes, so the difference lies between
the RTL and the synthesized netlist. The design rule check was stopped
after 80 minutes in one of its deck jobs, in favour of run 6, and LVS was
not reached.

4. Not checked
==============

No flat timing, board-timing report or scan flush was run on this
database. The fill took 27 minutes, most of it in reading every cell's
front-end layers; run 6 reads only the top cell's.
