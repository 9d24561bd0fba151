=========================================================
Slice run 6: setup margin against both cell revisions
=========================================================

Run 6 lays the slice out again from the frozen RTL with a larger setup
margin in timing repair, so that flat timing of the chip meets with the
kit's later cell Liberty as well as with the layout platform's copy that
layout and sign-off read. It was first built in a scratch build folder at
commit db5e6cf and then again from a clean checkout at the release commit
(runs/release_1_0.rst), with the same result.

1. Cause
========

The kit ships the standard-cell Liberty twice: revision 0.1.3 in the layout
platform, which the flow and the sign-off command read, and revision 0.1.4
in the kit itself. Flat timing of chip run 8 met with the first and missed
with the second (``make check-flat-timing-kit``):

::

  mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  verdict
  func   slow      -0.046     -0.277      0.192      0.000  fail
  bist   slow      -0.046     -0.277      0.192      0.000  fail
  func   fast       0.629      0.000      0.068      0.000  pass
  shift  fast       6.105      0.000      0.017      0.000  pass

Every failing endpoint is the same register in each of the six slices,
``u_buffer.buffer_state[28]``, at the end of a 6.9 ns path from
``probe_stage[3]`` through the lane compare and the write buffer's forward
logic. The next endpoint had +0.07 ns. The largest step is a NOR2B of the
smallest size driving 70 fF over 370 um, from the capture rows near the
window macro's pins at the slice's east end to the write buffer in the
middle (0.855 ns, 0.91 ns slew). The same path has +0.141 ns with revision
0.1.3, so the later revision is 0.19 ns slower on it, about 3%.

The tick and the decision results into the slice were not the cause on
this layout: with revision 0.1.4 the worst path through ``cmd_tick`` had
+1.06 ns and the scrubber's reset +1.16 ns, since the slice is laid out
against the measured arrivals since run 5.

2. Fix
======

The slice repairs setup with 0.3 ns to spare (``SETUP_SLACK_MARGIN``, was
0.05 ns), which covers the revision's 3% on the slice's longest paths and
leaves the 0.1 ns that the flow's wire estimate misses by. Placement and
floorplan are unchanged.

3. Result
=========

::

  PASS  slack        63 of 63 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS mobara_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

=============================  ==============  ==============
Figure                         Run 5           Run 6
=============================  ==============  ==============
setup slack (sign-off)         +0.141 ns       +0.213 ns
hold slack (sign-off)          +0.078 ns       +0.072 ns
flow's final setup slack       +0.05 ns        +0.30 ns
cell area                      69,947 um2      70,756 um2
power (workload)               5.86 mW         5.87 mW
=============================  ==============  ==============

Flat timing of the chip on this slice (chip run 10) meets with both
revisions, in every mode and corner:

::

  revision 0.1.3 (platform)     setup +0.337 ns, hold +0.075 ns
  revision 0.1.4 (kit)          setup +0.165 ns, hold +0.062 ns
