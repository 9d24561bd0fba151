===================================================================
Chip run 10: transmit pads with drivers of their own, release 1.0
===================================================================

Run 10 is the chip of run 9 with a buffer of its own on each transmit pad,
around the slice of slice run 6. It was first built in a scratch build
folder at commit 5d014c8 and signed off there, and then built again from a
clean checkout with an empty build folder at the release commit, 9edec4f
(runs/release_1_0.rst). Both builds gave the same figures, so the tables
below hold for both.

1. Layout
=========

=============================  ==========================  ==========================
Figure                         Run 8                       Run 10
=============================  ==========================  ==========================
global route overflow          0                           0
router violations              0                           0
antenna violations (router)    0                           0
cells placed                   38,332                      38,366
cell area (top level)          629,519 um2                 630,357 um2
utilization (specification)    53.8%                       54.0%
scan chains                    2,248, 2,249, 2,249, 2,249  2,248, 2,249, 2,249, 2,249
lockup latches                 2                           13
pad order                      24 places off the table     as the specification's table
=============================  ==========================  ==========================

The pad drivers and the shorter delay cells cost nothing measurable in
area. The routed floorplan check passed every target.

2. Transmit window
==================

The late and early data against tx_clk at the pins, from the sign-off
run's extraction (``make check-board-timing``):

=======================  ==============  ==============  ==============
Margin                   Run 8           Run 9           Run 10
=======================  ==============  ==============  ==============
late data, slow          0.358 ns        -0.056 ns       0.337 ns
early data, slow         0.436 ns        0.695 ns        0.559 ns
late data, fast          0.650 ns        0.500 ns        0.665 ns
early data, fast         0.612 ns        0.718 ns        0.648 ns
=======================  ==============  ==============  ==============

The window no longer depends on which cells repair leaves in front of a
pad, because every transmit path now ends in the same buffer and the paths
from the registers to the pads are held as built.

3. Sign-off
===========

::

  PASS  slack        72 of 72 items passed
  PASS  lvs          23 of 23 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        9 of 9 items passed
  SIGNOFF PASS mobara_chip: 32 passed; not applicable: frozen, faults

=============================  ==========================  ==========================
Figure                         Run 8                       Run 10
=============================  ==========================  ==========================
setup slack, worst mode        +0.288 ns (func, bist)      +0.337 ns (func, bist, slow,
                                                           tx_data[0])
hold slack, worst              +0.091 ns (shift, fast)     +0.099 ns (func, bist, fast)
power (workload)               85.1 mW                     85.5 mW
static IR drop                 0.83% (10.0 mV)             1.06% (12.7 mV)
lines, branches covered        99.5%, 97.7%                99.5%, 97.7%
mutants, control mutants       90%, 75%                    93.3% (90% at release), 75%
DRC, LVS                       clean                       clean
=============================  ==========================  ==========================

The extra bench, which plants a stuck read-data bit in each macro in turn
(bench run bist_fault), catches mutant 10, which holds slice 5's memory-test
fail flag clear. The regular run counts it (28 of 30); the release run
counts the design's own bench alone, 90%, as its bars state.

The static IR drop rose with the pad order, which moved the west side's
core supply pair from the middle of the row to its south end. It stays
inside the chip's share of 2%.

4. Flat timing
==============

::

  cell Liberty 0.1.3 (platform)   setup +0.337 ns (transmit), +0.40 ns inside the slices; hold +0.075 ns
  cell Liberty 0.1.4 (kit)        setup +0.165 ns (slice 3 write buffer); hold +0.062 ns
