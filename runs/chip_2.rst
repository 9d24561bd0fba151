=====================================================
Chip run 2: the cluster table held in the spine
=====================================================

The plan puts the cluster table at the middle of the spine and lets it
spread into the band above. In run 1 the placer put nine tenths of it in
the band below instead, beside the record FIFO. Run 2 repeats run 1 with
the table's 3,900 cells held in a region over the middle third of the spine
and the centre of the band above, to see what the plan's place costs.

1. Result
=========

The table pulled the decision logic and the rescan queue after it, and the
paths between the decision and the table, and inside the table, grew long.
The worst register path became one from the decision into the table.

::

  reg2reg  -2.891 u_core.u_spine.u_decision.label_border$_DFFE_PP_/Q -> u_core.u_spine.u_table.write_operand[31]$_DFFE_PP_/D
  reg2reg  -2.273 u_core.u_spine.u_table.decided_target[1]$_DFFE_PP_/Q -> u_core.u_spine.u_table.merge_sums[65]$_DFFE_PP_/D

Both runs are compared below, at the slow corner with ideal clocks.

=====================================  ==========  ==========
Figure                                 Run 1       Run 2
=====================================  ==========  ==========
wirelength after global placement      1.88 m      3.08 m
worst register path (ns)               -0.610      -2.891
decision to table (ns)                 0.119       -2.891
table to table (ns)                    -0.007      -2.273
setup TNS after placement (ns)         -81.1       -1011.0
=====================================  ==========  ==========

2. Decision
===========

The table stays where the placer puts it, next to the record FIFO in the
band below, and no region is written for it. The plan's floorplan section
should say so.

3. Not checked
==============

Only this one region was tried. The run used the synthesis, scripts and
slice views of run 1 in a build folder of its own.
