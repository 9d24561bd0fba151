=====================================================
Slice run 3: flow constraints, placement to views
=====================================================

Run 3 is the first with the flow constraints of the slice. It went from
synthesis to the final database and the timing views, with the floorplan of
run 2: a die of 800.16 by 389.34 um, the window macro at the top (R0), the
state macro at the bottom (MX), 29 rows of logic between their pin bands
and a pocket east of the state macro.

1. Placement
============

The worst setup path after placement runs from the decision input
``dec_valid`` into the write buffer, through twelve gates and short wires.
It is the decision's own logic depth behind its 4.5 ns input budget, so it
has no floorplan cause and was left to repair.

::

  Startpoint: dec_valid (input port clocked by clk)
  Endpoint: u_buffer.buffer_state[54]$_DFFE_PP_
     4.500 input external delay
     6.914 data arrival time
     0.005 slack (MET)

The cells fill 64.6% of the rows after placement and 68.9% at the end.
Global routing used 29.6% of the tracks (Metal3 44.6%) with no overflow,
and detailed routing ended with no violation. The channel height therefore
stands, and no row was added.

2. Clock tree
=============

The tree clocks both SRAMs about 0.5 ns ahead of the registers. This gives
the read paths and the SRAM inputs' hold that time, and repair then needed
only 128 hold buffers. The slice's registers sit at about 0.9 ns of
latency, which the timing views carry to the chip.

::

  [INFO CTS-0901]  Latency 379.0 - 887.8 ps, skew 508.8 ps, largest slew at a register 81.5 ps
  [INFO RSZ-0032] Inserted 128 hold buffers.

3. Results
==========

Each stage's figures are given below: setup at the slow corner, hold at
the worse of the slow and fast corners, and cell area without fill. The
final row is sign-off's (``--only slack,electrical,clocks``: all three
modes, extracted parasitics).

==========  ==========  ==========  ==========  ==========  ==========
Stage       Setup (ns)  Hold (ns)   Overflow    DRC         Area (um2)
==========  ==========  ==========  ==========  ==========  ==========
place       0.005       -0.584                              64926
cts         0.236       0.101                               68728
route       0.313       0.098       0           0           69219
final       0.218       0.072       0           0           69219
==========  ==========  ==========  ==========  ==========  ==========

The scan chain holds 587 flip-flops over about 10.1 mm of hops, with no
lockup latch. All 96 read data nets drive the D pin of their capture
register alone in the routed database. The synthesized, placed and routed
netlists are each equivalent to the RTL with ``scan_en`` held low.

4. Not checked
==============

DRC and LVS with the kit's decks, power and IR drop with a workload (no
bench yet), crossings and a scan shift simulation were not run. Sign-off's
``structure`` check fails because ``test_mode`` is read by nothing in the
slice. The IR drop of the flow's own report (0.16% on VDD, 0.12% on VSS) is
fed over all TopMetal1 straps.
