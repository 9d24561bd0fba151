==================================================
Chip run 4: core sized for the placed design
==================================================

Run 4 is run 3 on a larger core. The core of runs 1 to 3 was sized from
the first synthesis for 53% utilization, and scan flops, repair buffers
and the slices' final area took the placed design to 59.0%. This run sizes
the core for 53% by the specification's rule on the placed design, and
then judges the transmit window after a trial clock tree.

1. Floorplan
============

Utilization counts the top level's standard cells after placement, the
six slices' cells from their final layout and the twelve SRAMs, over the
core area, as given below.

=============================  ==============
Item                           Area (um2)
=============================  ==============
top level, placed (run 3)      599,839
six slices, final              415,314
twelve SRAMs                   1,136,683
in all                         2,151,836
=============================  ==============

At 53% this asks for 4.060 mm2. The core is 2016.00 by 2014.74 um (4,200
sites and 533 rows), and the die is 2717 um square: the core, 30 um of
core ring and 320 um of pads, bond pads and seal ring on each side,
rounded up to a whole micron. The spine between the slice columns grew
from 269.8 to 375.4 um, and each band from 366.7 to 419.6 um. The
floorplan check reads as follows.

::

  PASS  square die               2717.00 x 2717.00 um
  PASS  utilization              53.0% (cells 601174 + 6 x 69219, macros 1136683 um2)
  PASS  slice count              6 slices
  PASS  slice orientation        west column MY, east column R0
  FAIL  keep-out                 0 cells, 3 supply shapes in the northeast 250 um square
  PASS  pads per side            {'west': 18, 'north': 18, 'east': 18, 'south': 18}
  PASS  pad sides                as specified
  FAIL  scan chains              lengths [0, 0, 0, 0]
  PASS  top routing layer        MAX_ROUTING_LAYER Metal5
  PASS  signal wires             none above Metal5

Both failures come from the check's reading of the DEF. The three shapes
are TopMetal2 connections from the core ring to the pads beside the
keep-out. In the database they start at x = 2369.4 um, 3 um outside the
core edge, and the check extends the ends of special wires by half their
width (4.2 and 6.7 um). The chains' port nets join their pads as special
nets, which the check does not read. Traced through the database from each
scan_in pad, the chains hold 2,248, 2,249, 2,249 and 2,249 elements (each
slice counted as 587) and end on their own scan_out pads, with 2 lockup
latches. A segment that would carry a chain past its share now waits for
the next chain, and run 3's spread of 0.7% fell to 0.04%.

2. Timing at placement
======================

Each mode is judged with its own constraints on the placed database, at
the slow corner with ideal clocks, 5% OCV and 0.25 ns of uncertainty.

===========  ====================  ====================
Mode         Run 3 WNS / TNS (ns)  Run 4 WNS / TNS (ns)
===========  ====================  ====================
func         0.094 / 0.000         0.167 / 0.000
shift        0.012 / 0.000         2.691 / 0.000
bist         0.094 / 0.000         0.167 / 0.000
flow         0.094 / 0.000         0.167 / 0.000
===========  ====================  ====================

The worst path in function and memory test is a transmit output under the
model of section 1 of chip run 3, which counts the forwarded clock from
the input of its pad. The worst path elsewhere is a receive input at 0.323
ns. Hold at placement, the worse of the two corners, is 0.168 ns.

::

  u_core.u_tx.tx_valid/CLK              7.500
  u_pad_tx_valid/pad (into 10 pF)      12.288   data arrival
  u_pad_tx_clk/pad    (into 10 pF)     11.505   clock at the pin
  output external delay                 1.200
  slack                                 0.167

3. Transmit window after a trial tree
=====================================

Placement cannot show the early side of the window, so the placed
database was given a clock tree in a copy of the build, with clusters of 8
and no repair, and the function constraints were read as sign-off reads
them (tree built, clocks propagated, tx_clk a generated clock on its
port). The core clock's latency spread over 1.54 to 2.84 ns, since the
chip has no tuned tree settings yet.

===================  ==================  ==================
Side of the window   Worst (ns)          Best (ns)
===================  ==================  ==================
late, setup          1.075 (tx_data[0])  1.168 (tx_first)
early, hold          -0.313 (tx_data[2]) -0.264 (tx_data[7])
===================  ==================  ==================

The data leave their pads 1.65 ns before the clock edge at the pins, where
1.2 ns is allowed. The parts of that lead are given below, late clock
against early data, each with its 5% derate.

=============================  ==========  ==========
Part                           Clock (ns)  Data (ns)
=============================  ==========  ==========
tree to the register           2.28        2.05
clock-to-output                0.70        0.36
cells up to the pad            0.46        0.11
pad into 10 pF                 4.46 rise   3.71 fall
=============================  ==========  ==========

The divider's output also carries the transmitter's own logic, and one
buffer drives its pad. A pad driver of its own on the divider's output,
with the logic moved behind a buffer, was tried and left out: in the same
trial it moved the window by less than 0.1 ns. With 1.1 ns to spare on the
late side, the tree stage can center the window by clocking the transmit
output registers about 0.4 ns after the divider, as the plan balances their
leaves against it, or by delaying the data.

4. Not checked
==============

The tree of section 3 is a trial without tuning, repair or the fast
corner. Routing, IR drop and timing at the fast corner were not run. The
slice was not rebuilt: with its tracks file moved to the common folder, its
floorplan and placement were repeated in a scratch folder and gave
databases equal to those of slice run 3.
