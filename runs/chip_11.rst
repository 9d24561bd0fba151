===================================================
Chip run 11: a flow bound on scan_en (not kept)
===================================================

Run 11 is the chip of run 10 with one change to the layout's constraints:
the false path from the scan_en pin was replaced by a bound of 11.75 ns,
free of the clock tree, that is the 9.75 ns which capture leaves after the
tester's 30 ns, beside the flow's 2.0 ns input delay. The aim was to hold
the change of scan_en, which the new capture mode times at sign-off, in
the layout as well. The slice of slice run 6 was built again unchanged and
was identical to it.

1. What the flow saw
====================

The flow's extraction puts about 1.6 pF on every bond pad (Mobara-CLS
Integration Notes, section 9), so the scan_en pad alone took 2.33 ns at the
slow corner and the bound left about 5.6 ns for the tree. Repair answered
with a string of hold and rebuffer cells, 19 in a row from the pad to the
worst flip-flop:

::

  Startpoint: scan_en (input port clocked by clk)
  Endpoint: u_core.u_spine.u_decision.held_earliest[1][7]$_DFF_P_
     2    1.85    2.35    0.00    3.81 v scan_en (in)
     2    0.04    0.23    2.33    6.16 v u_pad_scan_en/p2c (sg13g2_IOPadIn)
     1    0.00    0.03    0.31    6.47 v hold13870/X (sg13g2_dlygate4sd1_1)
     ...
     8    0.05    0.24    0.36   12.21 v rebuffer8975/X (sg13g2_buf_1)

The flow's final report went from -1.03 ns worst slack and -3.83 ns TNS
(run 10) to -1.28 ns and -75.15 ns, both in the flow's own extraction,
which sign-off does not use.

2. Sign-off timing
==================

Timing of both layouts with sign-off's extraction (``signoff run --only
timing`` and ``make check-capture-timing``, slow corner):

============================  ==============  ==============
Figure                        Run 10          Run 11
============================  ==============  ==============
function setup                +0.337 ns       +0.235 ns
function hold (fast)          +0.099 ns       +0.093 ns
capture setup                 +1.504 ns       +0.518 ns
scan_en setup in capture      +3.317 ns       +3.464 ns
scan_en hold in capture       +2.854 ns       +3.040 ns
============================  ==============  ==============

The bound gained 0.15 ns on scan_en, which had over 3 ns to spare, and cost
0.1 ns of function setup and 1.0 ns at the spi_miso pin in capture.

3. Decision
===========

The bound was taken out again, and the constraints' comment now says why.
The chip is built as in run 10, and rebuilding it with the comment changed
gave run 10's layout again. The change of scan_en stays judged by the
capture mode at sign-off and by ``make check-capture-timing``. Run 11 was
not signed off as a whole.
