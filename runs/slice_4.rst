=========================================================
Slice run 4: rebuilt, recorded and signed off
=========================================================

Run 4 rebuilds the slice of run 3 from a clean checkout on a new machine,
from the same RTL and scripts, and takes it through every check of the
sign-off command. Its layout equals run 3's: 2,743 cells at synthesis,
69,219 um2 of cells in the final layout, no router violation.

1. Sign-off
===========

The first whole run failed the gate-level simulation: from some random
power-up values spi_miso held its start value into the first frame. The
register is cleared by spi_cs_n high, but a simulator runs an asynchronous
clear only on its falling edge, and that clear was low from the first
step. The bench now starts with the reset pin and the select released and
drops both at 1 ns (commit cd776a3). Power and IR drop passed as they were.
The bench cases added for the mutant survivors raised mutants to 90%.

The recorded run (runs/signoff.csv) and the run after it, with no open
row left, read as follows.

::

  SIGNOFF PASS mobara_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

=============================  ==============
Figure                         Run 4
=============================  ==============
setup slack, every mode        +0.218 ns
hold slack                     +0.072 ns
cycles per hit (workload)      5.000
lines, branches covered        99.2%, 97.9%
mutants, control mutants       90%, 80%
power (workload)               5.89 mW
static IR drop                 0.056% (0.67 mV)
DRC, LVS                       clean
=============================  ==============

2. Inside the chip
==================

Flat timing of the routed chip (chip run 7) reads -0.029 ns at the slow
corner on paths inside the slices, from the window macro's capture
registers to the lane result registers (lane_core[1]), where the slice
alone reads +0.218 ns. The slice therefore needs more margin on its own
than its sign-off gives it. This is listed as open.
