==================================================
Chip run 1: first synthesis, floorplan, placement
==================================================

Run 1 is the first of the top level with the committed RTL and the slice's
abstract and timing views from slice run 3. It went from synthesis through
the floorplan, pad ring, power grid, scan stitching and placement. The core
was sized from this synthesis for 53% utilization, so the run also fixed
the die.

1. Synthesis
============

The slice is a black box from its slow timing view. The figures below count
the top level alone, without the six slices and the 72 pads.

==============================  ==========  ============
Cells                           Count       Area (um2)
==============================  ==========  ============
standard cells                  31,869      503,609
of which buffers                2,445       21,691
logic cells without buffers     29,424      481,918
of which registers              5,433       266,202
==============================  ==========  ============

The top level alone is twice the estimate of 15,000 cells. With the six
slices (0.296 mm2 of standard cells at their own synthesis) and the twelve
SRAMs (1.137 mm2), 1.936 mm2 at 53% gives a core of 3.653 mm2. On the site
and row grid that is 1910.40 by 1908.90 um (53.1%), and the die is 2611 um
square. The spine between the slice columns is 269.8 um wide and each band
366.7 um tall.

2. Floorplan
============

Each slice was placed by query in two columns, the west column mirrored,
with one row between slices. The 250 um keep-out square carries a hard
placement blockage and an obstruction on every routing layer, and its rows
are cut back, so no rail enters it. A first attempt fenced each pad's
registers in a region of its own, and global placement diverged on regions
that hold one cell (GPL-0304). The 31 pad-side cells (18 receive capture
registers, 11 transmit output registers with the divider, and the two clock
multiplexers) are therefore placed and fixed beside their pads' pins once
the rows are cut.

The power grid passes its connectivity check on both nets after detailed
placement. No shape lies in the keep-out, no chip TopMetal1 or Metal1 shape
lies over a slice, and 992 TopVia2 cuts join the TopMetal2 straps to the
slices' TopMetal1 pins.

3. Placement
============

The spine is full, and the rest of the top level went to the bands. The
cluster table sits in the band below beside the record FIFO, and the rescan
queue half in the band above. The table of standard cell area by region
after global placement is given below.

=====================  ==========  ==========  ==========
Module                 Spine       Above       Below
=====================  ==========  ==========  ==========
cluster table          13,735                  127,182
rescan queue           20,675      45,117
decision               15,851
scheduler              10,328
input FIFO                         49,032
record FIFO                                    36,928
all cells              175,888     141,137     308,475
=====================  ==========  ==========  ==========

The cells fill 55.5% of the spine's area. In 20 um bins the median density
is 0.59, the 90th percentile 0.76 and the largest 1.00, against the target
of 0.65.

Global routing of the detailed placement with an adjustment of 0.3 used
19.8% of Metal2 and 19.4% of Metal3 and left no overflow. With the tighter
adjustments that speed up detailed routing (0.65 on Metal2, 0.5 on Metal3,
0.15 above) it left 1,409, most of it over the pad ring on the nets between
bond pads and pads. In the spine the overflow gathers at the pin band of
the middle slices, around y = 1,300 um, where about 400 slice pins meet.

4. Timing
=========

Setup at the slow corner after detailed placement, with ideal clocks, is
given below by path group.

=================================================  ==========
Path                                               Slack (ns)
=================================================  ==========
tx_data[6] output against the ideal tx_clk         -3.837
test_mode to a slice input                         -1.046
test_mode to a reset pin (recovery)                -0.707
slice0 lane_tick to a decision register            -0.610
cluster table to cluster table                     -0.007
scheduler to a slice input                         0.109
hold, worse of the two corners                     0.168
=================================================  ==========

The transmit paths count the pads' delay into 10 pF against a forwarded
clock that has no latency before the tree is built. The test_mode paths
come from its 2.0 ns input delay and its reach across the die. Neither has
a floorplan cause. The lane path is the decision logic's depth behind the
slice's 1.52 ns clock-to-output, about 6 ns of gates.

5. Not checked
==============

Clock tree, routing, IR drop and timing at the fast corner were not run.
The four scan chains hold 2,239, 2,239, 2,239 and 2,238 elements, with each
slice counted as 587 flip-flops on the make command line, because the
slice's views folder has no netlist to count them from. After placement the
standard cells of the top level take 0.602 mm2, so utilization by the
specification's rule reads 58% with the slices' placed area, against the
53% set from synthesis.

::

  [INFO GPL-1019] Final overflow: 0.0993
  [INFO GPL-1018] Final HPWL (um): 1875141.54
  spine 20 um bins: 787 occupied of 826, max 1.00, 90th pct 0.76, median 0.59
