===================================================================
Chip run 9: pads in the specified order, lockups at the slices
===================================================================

Run 9 builds the chip around the slice of run 6 with two changes that make
the layout follow the specification, at commit 7b2f98e, in a scratch build
folder. It failed one timing check and was not continued.

1. Changes
==========

The new check of the pad list against the specification's pin table
(``make check-pad-list``) failed on chip run 8: the order of the west and
east rows differed from the table in 24 of 72 places, although every pad
was on its specified side. The order in the pad ring script had differed
from the table since the pad ring was first written. The pad ring now
places the pads in the table's order, and the pad list (doc/pad_list.rst)
is generated again from the routed chip.

The specification's scan section asks for a lockup latch at every entry to
and exit from a slice, since each slice has its own clock tree. Run 8 had
latches only between clock domains (2). The stitch now adds one where a
chain passes into or out of a slice, and run 9 has 13.

2. Result
=========

Everything the run reached passed, except the transmit window at the slow
corner:

::

  FAIL  slack        70 of 72 items passed
    fail output_setup/func/slow_1p08V_125C: -0.05621 ns (at least 0),
      u_core.u_tx.tx_data[0]$_DFFE_PN0P_/Q to tx_data[0]; 8 of 16 endpoints miss, by 0.1996 ns in all

The late data path and the tx_clk path, at the slow corner:

=====================================  ==========  ==========
Step                                   tx_data[0]  tx_clk
=====================================  ==========  ==========
clock at the register                  9.596 ns    9.330 ns
register clock to output               0.372 ns    0.297 ns
between register and pad               0.821 ns    0.401 ns
pad into 10 pF                         4.457 ns    3.996 ns
slew at the pad's core-side pin        0.296 ns    0.243 ns
=====================================  ==========  ==========

In run 8 the same data path had two inverters of sizes 4 and 8 between the
delay cell and the pad, left there by repair (0.049 ns slew, pad 4.304 ns,
delay cell 0.655 ns into 12 fF). In run 9 the delay cell drove the pad pin
and its 44 fF of wire alone. The pad's delay follows the slew at its input
by about 0.6 ns for each ns, so a weak cell on the pad pin cost the data
about 0.32 ns. Which cells repair leaves between register and pad depends
on the placement, which the new pad order changed.

The chip's LVS also stopped with "nothing shows that this macro is clean"
for the slice, because the scratch folder's slice GDS had been written again
(same layout, new file) after the slice's sign-off run. That is a fault of
the scratch run's order and not of the layout; the release run builds and
signs off in order. The design rule check was not reached.

3. Fix
======

Every transmit pad, tx_clk's included, now gets a buffer of its own
(sg13g2_buf_8) at its register beside the pad, so that each pad sees a sharp
and equal input slew whatever repair does. With the pads faster, the delay
cell behind each data register is the shorter sg13g2_dlygate4sd2_1, which
centres the data in the window. Chip run 10 is that layout.
