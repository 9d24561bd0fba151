=====================================================
Slice run 1: capture registers away from their pins
=====================================================

Runs 1 and 2 placed the slice with temporary constraints (inputs at 2.5 ns,
the decision at 4.0 ns, outputs at 2.5 ns), before the flow constraints
existed. Timing is at the slow corner with ideal clocks and placement
parasitics.

1. Cause
========

In run 1 the capture registers were placed freely. The read data nets are
held against buffering, but each capture register also drives both lanes
and the write buffer, so the placer drew several of them into the channel's
logic. The register of state bit 4 stood 465 um from its pin. The
specification's read budget leaves about 1.5 ns for wire and skew, which
places every capture register within about 100 um of its pin.

::

  farthest capture register: 464.69 um (u_state.capture[4])
  u_state.capture[4]/D   required 6.86   arrival 5.45   slack 1.41
  u_window.capture[49]/D required 6.88   arrival 5.29   slack 1.59

2. Fix
======

The floorplan now places each capture register in the two rows next to the
pin band of its macro, in the order of the pins and alternating between the
rows, and holds them fixed through global placement. After global placement
they are freed, so that legalization and repair may move and size them a
little. The rest of the logic then gathers round them.

3. Results
==========

The table compares the two placements.

=============================================  ==========  ==========
Figure                                         Run 1       Run 2
=============================================  ==========  ==========
Farthest capture register from its pin (um)    464.7       44.3
State read path slack (ns)                     1.41        1.64
Window read path slack (ns)                    1.59        1.74
Worst setup slack (ns)                         0.540       0.565
Worst hold slack (ns, before the tree)         -0.611      -0.606
=============================================  ==========  ==========

4. Not checked
==============

Both runs used the temporary constraints and stopped after placement. The
hold misses are the SRAM inputs' hold time, which the tree and the repair
after it take up (run 3).
