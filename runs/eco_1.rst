=========================================================
ECO runs 1 to 5: the scrub guarantee on the routed levels
=========================================================

The ECO of release 1.2 was brought up in five runs on the release 1.1
layouts, rebuilt from the checkout, at 8 threads. None was committed as it
ran; the scripts of run 5 are those of commit be53f45 with the RTL of
4f3c20c. Each run was judged with the ECO sign-off configurations, limited
to the checks named below.

1. Run 1: a net paired by random vectors
========================================

The first netlist patch paired the nets of the routed and resynthesized
slice by their values on 10,240 random vectors and reused the routed net.
The equivalence check failed on both new registers:

::

  FAIL  equiv        5 of 6 items passed, 11 s
          fail registers: 2 of 589 registers' next states differ from the
          synthesised netlist: u_scrubber.pass_done, u_scrubber.pass_open

The walk's wrap condition (word 255 with the walk moving on) was paired
with a routed net that differs from it on 1 vector in 128,000. Every pair is
now proved by an SMT solver (z3) before the routed net is reused, and a
refuted pair is copied instead and listed in the patch report. Run 5
refuted 7 pairs in the slice and 1 in the chip. Equivalence then passed.

2. Run 2: the slice's copied cone far from its flip-flops
=========================================================

::

  FAIL  electrical   36 of 37 items passed
          fail port_buffers: 4 ports meet logic with no buffer or pad between:
          cfg_epoch[0], cfg_epoch[1], rst_n, sweep_start
  FAIL  slack        82 of 84 items passed
          fail setup/func/slow_1p08V_125C: -1.3563 ns (at least 0),
          cmd_index[1] to u_scrubber.pass_open$_DFFE_PN0P_/D

The patch had taken the input ports' own nets, which feed only their
buffers, and the new flip-flops stood at the middle of all their pins, 500 um
from their fan-in. A port's own net is now taken last, a new flip-flop is
placed by its data inputs alone, and repair (slew, load and setup) runs on
the new cells with every start cell untouchable. Slice setup went to
+0.169 ns.

3. Run 3: the chip's step detection through the take logic
==========================================================

::

  fail setup/func/slow_1p08V_125C: -0.46642 ns (at least 0),
  u_core.u_spine.u_rescan.state[1][0]$_DFFE_PN0P_/Q to
  u_core.u_spine.u_tick.pass_seen[2]$_DFF_PN0_/D; 28 of 11613 endpoints miss
  fail placement: 69 changes: _48587_ (removed), ...

The first spine RTL cleared its pass bits on the take that stepped the
epoch, and restarted the idle count from the head decode's next state, which
also holds take. Both copied the take logic (130 gates, 25 changed
registers) into registers far from it. The RTL now finds a step from the
epoch and a copy of it one cycle old, and a held head disarms the idle
timer, so only head_valid and idle_armed change and 22 gates are copied.
Gates that the patch leaves without loads now stay in place as tied spares,
so that no start cell is removed.

4. Run 4: routed copies of the epoch far away
=============================================

::

  fail setup/func/slow_1p08V_125C: -0.47305 ns (at least 0),
  u_core.u_spine.u_tick.epoch[0]$_DFFE_PN0P_/Q to u_core.u_spine.u_tick.head_valid$_DFF_PN0_/D
       4   90.2171    0.5703    0.5633    3.2538 ^ rebuffer6282/X (sg13g2_buf_1)
       3   58.0629    0.3745    0.5323    3.7862 ^ fanout12692/X (sg13g2_buf_1)
       1   90.2354    0.8941    0.9036    4.6898 v eco_cell_6/X (sg13g2_xor2_1)
       1   87.2020    1.6063    1.6492    7.3298 v eco_cell_4/Y (sg13g2_nand4_1)

The patch chose, among the proved routed copies of a net, the one with the
fewest loads, here a buffer 300 um north of head_valid, and legalizing then
moved the copied cells after repair had judged them. The patch now takes
the proved copy nearest to the register that the cone feeds, and repair
runs once more on the legal places.

5. Run 5
========

The table gives the working figures of run 5 beside those of release 1.1
(runs slice_6 and chip_10). The release run of release 1.2 repeats them
(Mobara-CLS run record of release 1.2).

======  ==========================  ================  ================
Level   Figure                      Release 1.1       Run 5
======  ==========================  ================  ================
slice   setup slack (slow)          +0.213 ns         +0.172 ns
slice   hold slack (fast)           +0.072 ns         +0.084 ns
slice   new cells                   .                 56
chip    setup slack (slow)          +0.337 ns         +0.275 ns
chip    hold slack (fast)           +0.099 ns         +0.099 ns
chip    new cells                   .                 335 (180 spares, 62 ties)
======  ==========================  ================  ================

Equivalence, frozen, structure, electrical and slack passed at both levels
in run 5. The other checks were left to the release run.
