==============================================================
Chip run 6: run 5's sign-off findings answered in the flow
==============================================================

Run 6 is commit 1fc178c: the lockup latch's output net named apart from
the latch, the clk domain stitched last and no domain ending on a
synchronizer's first stage, a diode beside each slice input and each gate
that a slice drives (2,062), the signal ports drawn on the bond pads'
Metal5, and the seal ring and fill made by make. The slice was rebuilt
from the same scripts, with an equal result.

1. Sign-off
===========

Every finding of run 5 that the flow answers passed: parasitics,
structure, antenna, crossings and routing. The timing group passed in
every mode and corner. Three checks failed.

==============  ===============================================  ==========================================
Check           Finding                                          Change (run 7)
==============  ===============================================  ==========================================
electrical      clkbuf_3_2_0__00529_ drives 14 pins, where the   the local trees are held while the flow
                kit allows 8, in every mode and corner           builds the core tree, and a clock net
                                                                 over the limit is split after the tree
bench, gatesim  every run failed at 0 ns: "spi_sclk moved 0.0    the bench's SPI checks skip time 0
                ns after spi_cs_n fell"                          (commit cd776a3)
drc (density)   two 800 um windows over the southern SRAMs       Metal2 fill tiles 0.6 um apart in place
                below the 25% Metal2 minimum (M2Fil.h)           of 1.2 um
==============  ===============================================  ==========================================

The receive tree's 14-pin net came from the flow's tree step, which
clones every clock inverter once for each load. After the RTL changes of
commits 7588d00 and 1ee3b98 the same step left 14 nets of that tree with
36 to 56 leaf inverters each, which the held local trees of run 7 avoid.

Metal2 density in the two windows, read from the filled GDS:

==================  ==========
Window (um)         Metal2
==================  ==========
x 800, y 400        24.84%
x 1200, y 400       24.09%
x 400, y 400        35.35%
x 1600, y 400       32.60%
==================  ==========

2. Not checked
==============

The design rule decks other than density that ended (wells, front end and
four of the six deck parts) found nothing; the run was left to run on while
run 7 was built, and its LVS was not reached.
