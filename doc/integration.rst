==============================
Mobara-CLS Integration Notes
==============================

1 Overview
==========

Mobara-CLS is a density-based hit clusterer for the collection plane of a
liquid-argon TPC, built in IHP SG13G2 on a square die of 2.717 mm with 72
pads, 18 on each side. It takes hits from a 16-bit source-synchronous bus
clocked by rx_clk, sends cluster records on an 8-bit bus with the forwarded
clock tx_clk, raises the alarm pin on bursts of records, and is configured
over SPI. The core runs at 133 MHz from the clk pad. Scan uses ten test
pads, and the memory test is run over SPI.

Every pad, with its side, position, cell, signal, supply domain and bond
pad centre, is listed in Mobara-CLS Pad List, which is generated from the
routed chip. The ports and their formats are specified in Mobara-CLS
Interface, and the design in Mobara-CLS Specification.

These notes describe release 1.6, which sets the core ring's two lines
5.0 um apart, as the kit's rule for wide TopMetal2 lines asks, and gives
the transmit registers a clock subtree of their own (section 13). The
function, the pins, the pads, the registers, the board timing budgets and
the programming are those of release 1.5, which mended one fault of the
rescan queue and repaired the chip's hold with a wider margin (section
12).

Every measured figure below names the run that measured it. Chip figures
come from run release_1_6_chip and slice figures from run
release_1_6_slice, the release 1.6 build of commit 4819297 in a clean
clone, either from the sign-off command or from the project's own checks on
the same layouts (``make check-board-timing``, ``make check-em``,
``make check-bist-fault``, ``make check-scan-chip``,
``make check-capture-timing``, ``make check-scan-capture``). In that build
both levels gave SIGNOFF PASS. Where release 1.4's figures are given for
comparison, they name its runs, release_1_4_chip and release_1_4_slice of
commit 3abb928. The logs behind the figures are collected by
``make handoff``.

The order of the pads on every side is that of the pin table of Mobara-CLS
Specification, section 2, and the sign-off configuration rebuilds the pad
list from the routed chip on every run, so that the two cannot drift apart.

2 Supplies
==========

2.1 Supply pads
---------------

The chip has two supply domains. The core ring (VDD, VSS) feeds the
standard cells, the six slices and their twelve SRAM macros. The I/O ring
(IOVDD, IOVSS) feeds the pad ring only. Every signal pad joins both rings.
The supply pads are listed below, with their positions from Mobara-CLS Pad
List. The list rebuilt from the routed chip of run release_1_6_chip equals
the committed one line for line.

======  ========  ==================  =====  ====================================
Net     Domain    Cell                Pads   Positions (side and position)
======  ========  ==================  =====  ====================================
VDD     core      sg13g2_IOPadVdd     8      west 1, north 6, 10, 12, 16,
                                             east 15, 17, south 8
VSS     core      sg13g2_IOPadVss     8      west 2, north 7, 11, 13, 17,
                                             east 16, 18, south 10
IOVDD   I/O       sg13g2_IOPadIOVdd   4      west 9, north 8, 14, east 12
IOVSS   I/O       sg13g2_IOPadIOVss   4      west 10, north 9, 15, east 13
======  ========  ==================  =====  ====================================

The two pads of each supply pair stand side by side, except on the south
side, where the clk pad stands between vdd_7 and vss_7. The south side has
no I/O supply pair. The core ring runs on TopMetal1 and TopMetal2 and is
joined to the 16 core supply pads. Its VDD and VSS lines are 10 um wide
and stand 5.0 um apart, the inner one 3 um from the core, as the kit's
rule of space beside TopMetal2 lines wider than 5.0 um asks (TM2.bR); the
ring takes 28 um of the 30 um between core and pads. TopMetal2 straps
cross the core and join the TopMetal1 straps of each slice.

The sign-off corners time the core at 1.08 V (slow), 1.20 V (typical) and
1.32 V (fast), and the pads with the kit's I/O views at IOVDD 3.0 V, 3.3 V
and 3.6 V. No order between the two supplies is specified, and none was
simulated.

2.2 Static IR drop
------------------

The limit of 3% per rail is divided between the levels, 2% for the chip
(24 mV at 1.2 V) and 1% for the slice (12 mV). The analysis is static, at
1.2 V, with ideal supplies at the eight pad pins of each net of the chip and
at the 16 TopMetal1 pins of each net of the slice. It loads the grid with
the power of the steady window of the sustained workload (section 2.4),
59.6 mW on VDD at the chip level and 6.67 mW in each slice. The pads'
own current is left out. The results are given below.

=====  ======  ==========  =========  ====================================  =================
Level  Net     Worst drop  Limit      Where                                 Run
=====  ======  ==========  =========  ====================================  =================
chip   VDD     11.6 mV     2% (24     in slice 1 (u_core.u_slice1), at      release_1_6_chip
               (0.97%)     mV)        (753, 1359) um
chip   VSS     6.26 mV     2%         a logic gate (_20868_), at            release_1_6_chip
               (0.52%)                (1318.79, 1251.02) um
slice  VDD     0.556 mV    1% (12     a logic gate (_2020_), at             release_1_6_slice
               (0.046%)    mV)        (710.40, 110.04) um
slice  VSS     0.497 mV    1%         an output buffer (output912), at      release_1_6_slice
               (0.041%)               (43.86, 166.01) um
=====  ======  ==========  =========  ====================================  =================

The average drop on the chip's VDD is 7.10 mV. The worst drop lies in
slice 1, the middle slice of the west column. IOVDD and IOVSS were not
analysed, since they feed no logic cell or macro. Dynamic drop was not
analysed.

2.3 Electromigration
--------------------

The supply currents of the static analysis are compared with the DC limits
of the technology, wire by wire and via by via (``make check-em``, on the
layouts of runs release_1_6_chip and release_1_6_slice). The worst ratio
of current to limit is given below for the layers that carry most of the
current. A ratio below 1 passes.

=====  =========  ==========  =============  =====  ===  ========  =================
Level  Layer      Limit       Worst current  Ratio  Net  Shape     Run
=====  =========  ==========  =============  =====  ===  ========  =================
chip   Metal1     1 mA/um     0.0977 mA      0.376  VDD  0.26 um   release_1_6_chip
chip   Metal3     2 mA/um     3.384 mA       0.094  VDD  18.00 um  release_1_6_chip
chip   Metal4     2 mA/um     2.973 mA       0.094  VDD  15.80 um  release_1_6_chip
chip   Metal5     2 mA/um     3.384 mA       0.094  VDD  18.00 um  release_1_6_chip
chip   TopMetal1  15 mA/um    2.037 mA       0.062  VDD  2.20 um   release_1_6_chip
chip   TopVia2    10 mA/cut   1.260 mA       0.063  VDD  2 cuts    release_1_6_chip
chip   TopMetal2  16 mA/um    5.179 mA       0.081  VDD  4.00 um   release_1_6_chip
slice  Metal1     1 mA/um     0.0209 mA      0.080  VDD  0.26 um   release_1_6_slice
slice  Via1       0.4 mA/cut  0.0268 mA      0.013  VSS  5 cuts    release_1_6_slice
=====  =========  ==========  =============  =====  ===  ========  =================

Every other layer and via of both levels stays below 0.02 of its limit,
and the check passed at both levels. The current through the supply pads
and their bond pads is not analysed.

2.4 Power
---------

The power of the chip in function mode at the typical corner is given
below, from sign-off (runs release_1_6_chip and release_1_6_slice), split by
part with ``scripts/power_parts.py``. The activity is that of the steady
window of the sustained workload run, the 2,400 hits sent at the sustained
limit, from 76,744 to 242,423 ns of the run (22,090 clk cycles). Sign-off
counts that window alone. Release 1.4's figures (runs release_1_4_chip and
release_1_4_slice) are given beside them.

===================================  ==============  ==============
Part (mW)                            Release 1.4     Release 1.6
===================================  ==============  ==============
six slices                           40.034          40.034
pads                                 12.083          13.661
top-level registers                  10.990          10.985
top-level clock network              6.173           6.011
top-level combinational logic        2.566           2.522
total                                71.846          73.213
===================================  ==============  ==============

Each slice draws 6.672 mW, which divides into 2.552 mW in its two macros,
2.561 mW in its registers, 1.016 mW in its clock network and 0.544 mW in
its logic. Leakage is 0.0084 mW of the chip's total. The activity comes
from a simulation without cell delays, so glitch power is left out. The
power over the whole workload run was not measured.

The chip's sign-off configuration holds the window's power to at most
78.33 mW, 80% of the 97.917 mW that release 1.2 draws in the same window on
its own layouts (Mobara-CLS run record of the power baseline of release
1.2). Release 1.6 draws 74.8% of that figure and passes the goal. The
pads draw 1.58 mW more than at release 1.4, nearly all of it in the four
scan output pads, which follow the last flip-flop of their chains in
function mode (Mobara-CLS Design Review, finding 47). They draw 1.773 mW
together, where they drew 0.20 mW at release 1.4. The pads of
scan_out[3], scan_out[1] and scan_out[2] draw 1.059, 0.520 and 0.193 mW,
and that of scan_out[0] almost none. The chains of release 1.6 end on
other flip-flops than those of release 1.4, and three of these switch
more often in the workload.

3 Power-up and reset
====================

Every reset is active low and asserted asynchronously, so every domain is
in reset while rst_n is low, whether its clock runs or not. While rst_n is
low, every output is 0, tx_clk stays low, and beats and SPI frames are
ignored. No minimum width of the rst_n pulse is specified.

rst_n is released through a two-stage synchronizer in each clock domain, so
each domain leaves reset only on edges of its own clock. clk and rx_clk must
therefore run for the release to take effect. The domains are released in
the order below.

=================  ====================================  ========================================
Reset              Released                              Holds
=================  ====================================  ========================================
core_rst_n         through two clk stages after rst_n    registers, counters, SPI request side,
                   rises                                 memory test, xoff synchronizer
pipe_rst_n         resynchronized in clk after           spine, slices, record FIFO, transmitter,
                   core_rst_n                            alarm
FIFO read reset    resynchronized in clk after           input FIFO read side
                   pipe_rst_n
rx_rst_n           through two rx_clk stages after       receive front end, FIFO write side
                   rst_n rises
SPI frame reset    with spi_sclk idle, once spi_cs_n is  SPI frame logic
                   low and rst_n high
=================  ====================================  ========================================

After rst_n rises an SPI frame may start at once, and the first beat on the
receive port is accepted at the third rising edge of rx_clk. Every register
then holds its reset value, and CONTROL.enable is 0, so hits are taken from
the FIFO and discarded until the clusterer is enabled (section 5).

In test mode (test_mode at 1) the synchronizers are bypassed, and rst_n
clears every register directly (section 7).

4 Clocks and board timing
=========================

4.1 Clocks
----------

The clocks at the pins are given below. rx_clk and spi_sclk are
asynchronous to clk.

==========  ====================  ==================  =========================================
Clock       Frequency             Direction           Use
==========  ====================  ==================  =========================================
clk         133.3 MHz (7.5 ns),   input               core, memory test, scan
            25 MHz in scan shift
rx_clk      100 MHz (10 ns)       input               receive bus, data on its rising edge
spi_sclk    10 MHz (100 ns)       input               SPI, mode 0
tx_clk      66.7 MHz (15 ns)      output              clk divided by two, forwarded with the
                                                      transmit data
==========  ====================  ==================  =========================================

tx_clk toggles every core cycle while the pipeline is out of reset and
stays low while it is in reset. xoff and rst_n have no timing relation to
any clock at the pins and are synchronized inside. alarm comes from a
register in the clk domain.

4.2 Windows at the pins
-----------------------

The board-timing check (``make check-board-timing``) times every window at
the pins from the routed chip and its slices with the sign-off extraction,
in function mode, at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C). Each margin is what is left after the clock uncertainty of
0.25 ns for setup and 0.05 ns for hold. The transmit figures are the latest
and earliest change of the data against the rising edge of tx_clk, the
receive and SPI figures the setup and hold that the chip needs against the
edge of rx_clk or spi_sclk, and the spi_miso figure its delay from the
falling edge of spi_sclk. The figures below are those of run
release_1_6_chip.

======================  ======  =========  ===========  =========  ===========  ===========
Figure                  Window  Slow       Slow margin  Fast       Fast margin  Worst pin
======================  ======  =========  ===========  =========  ===========  ===========
transmit, late data     1.2 ns  +0.471 ns  0.479 ns     +0.215 ns  0.735 ns     tx_data[4],
                                                                                tx_first
transmit, early data    1.2 ns  -0.668 ns  0.482 ns     -0.551 ns  0.599 ns     tx_data[1],
                                                                                tx_data[6]
receive, setup needed   2.0 ns  0.278 ns   1.472 ns     0.109 ns   1.641 ns     rx_data[0]
receive, hold needed    2.0 ns  1.002 ns   0.948 ns     0.429 ns   1.521 ns     rx_data[12]
SPI, setup needed       10 ns   2.423 ns   7.327 ns     0.925 ns   8.825 ns     spi_cs_n
SPI, hold needed        10 ns   0.022 ns   9.928 ns     0.051 ns   9.899 ns     spi_mosi
spi_miso, clock to out  40 ns   7.652 ns   32.098 ns    3.256 ns   36.494 ns    spi_miso
======================  ======  =========  ===========  =========  ===========  ===========

Where two worst pins are given, the first is that of the slow corner and
the second that of the fast one. The eleven transmit registers, the tx_clk
divider among them, take their clock from one buffer of their own
(sg13g2_buf_16) at their middle, behind which a subtree of their own
reaches all eleven within a few picoseconds, so that the data and tx_clk
leave their registers together. Every transmit pad is driven by a buffer
of its own (sg13g2_buf_8) next to the pad, so that the paths from the
transmit registers to the pads end alike, and the buffer of the tx_clk pad
takes the output of the divider register directly. The transmit outputs
change only at rising edges of tx_clk and can be sampled at its falling
edge. The typical corner was not run by this check. Sign-off reports the
same transmit margins for the same outputs, except the late data at the
slow corner, where its worst output is scan_out[3] with 0.478 ns
(section 6).

4.3 Board load
--------------

Every output pad is sg13g2_IOPadOut30mA, and every figure above drives a
10 pF board load on every output. This load lies above the capacitance
limit of the kit's output pad views but inside their delay tables (2 to
30 pF), and sign-off times it there. Other loads were not analysed. The
constraints take the kit's sg13g2_buf_4 cell as the board's driver of every
input.

4.4 Clock gates
---------------

The register banks that load on few cycles of the steady stream take their
clock through an integrated clock gate (sg13g2_slgcp_1), 141 at the top
level and 8 in each slice, as Mobara-CLS Specification, section 16 gives.
The gates are nodes of the clk tree, and those of the input FIFO also of
the rx_clk tree. The figures below come from the layout's clock gate
reports of runs release_1_6_chip and release_1_6_slice, at the slow corner:
arrival spread and counts from the final database
(``6_final_clock_gates.rpt``), and the setup slack of the gate enables
after the clock tree (``4_cts_clock_enables.rpt``). The register pins
include those of the lockup latches.

=====================================  ====================  ====================
Figure                                 Chip (top level)      Slice
=====================================  ====================  ====================
clock gates                            141                   8
clk register pins, gated of all        4,183 of 5,959        176 of 589
clk arrival spread, all registers      3.947 to 4.189 ns     1.004 to 1.129 ns
                                       (0.242 ns)            (0.126 ns)
rx_clk register pins, gated of all     656 of 734            none
rx_clk arrival spread                  3.525 to 3.665 ns     none
                                       (0.140 ns)
enable setup slack, worst / median     1.708 / 2.700 ns      3.053 / 4.832 ns
scan links across a gate boundary      3,219, worst hold     161, worst hold
                                       0.102 ns              0.106 ns
=====================================  ====================  ====================

At the chip the gated clk registers arrive from 3.992 to 4.189 ns and the
free ones from 3.947 to 4.150 ns. No gate stands in the transmitter or
the receive front end, so the transmit output registers, the tx_clk
divider and the receive capture registers stay on the free clock, and the
windows at the pins depend on no gate. Where a scan chain
crosses the boundary of a gated bank, the layout repairs hold at the scan
input, and the worst hold slack above is taken over the loaded corners.

5 Programming
=============

5.1 SPI frames
--------------

The SPI slave works in mode 0, most significant bit first, with spi_cs_n
high for at least 100 ns between frames. The two frames are given below
(Mobara-CLS Interface, section 5).

=======  =============  ==============================================  ==================
Frame    Rising edges   spi_mosi                                        Duration at 10 MHz
=======  =============  ==============================================  ==================
write    40             0, 7-bit address, 32-bit data                   4.0 us
read     48             1, 7-bit address, 8 turnaround bits, then       4.8 us
                        ignored while spi_miso returns 32 data bits
=======  =============  ==============================================  ==================

A write takes effect within 10 clk cycles of its edge 40. A read returns the
register as it was when its request reached the clk domain.

5.2 Order
---------

The clustering parameters (CHANNEL_RADIUS, TIME_RADIUS, CORE_THRESHOLD) are
written only while CONTROL.enable is 0. A write to them while enable is 1 is
ignored and sets STATUS.config_refused. The board programs the chip in the
order below.

====  ==================================  =============================================
Step  Action                              Registers
====  ==================================  =============================================
1     release rst_n with clk and rx_clk   every register at its reset value, enable 0
      running
2     optionally run the memory test      BIST_CONTROL, BIST_RESULT (section 6)
3     write the clustering parameters     0x03 CHANNEL_RADIUS, 0x04 TIME_RADIUS,
                                          0x05 CORE_THRESHOLD
4     write the output and alarm          0x06 ENERGY_CUT, 0x07 BURST_WINDOW,
      settings                            0x08 BURST_THRESHOLD, 0x09 IDLE_PERIOD
5     set enable                          0x01 CONTROL = 0x00000001
6     wait for the sweep to end           0x02 STATUS.sweep_busy (bit 2) reads 0
7     send hits                           counters 0x10 to 0x15 may be read at any time
====  ==================================  =============================================

When enable rises, the sweep clears all 256 words of every state bank, and
no hit is taken until it ends. Hits that arrive during the sweep wait in the
16-entry input FIFO, and those that find it full are dropped and counted in
HITS_DROPPED. The length of the sweep was not measured separately.

The registers of step 4 can also be written while enabled, and take effect
as Mobara-CLS Interface, section 8 gives. To change the clustering
parameters, enable is written to 0, which closes every open cluster and
sends the record of each that passes the energy cut. The parameters are
then written and enable is set again, which runs the sweep once more.
CONTROL.pipe_reset and CONTROL.rx_reset keep the configuration and the
counters.

6 Memory test
=============

One March C- controller tests all twelve SRAM macros at once at the core
clock, 2,560 operations (10 on each of 256 addresses), about 19.3 us at
133 MHz. It is started over SPI while the clusterer is disabled, in the
steps below.

====  ===============================================  ==============================================
Step  Frame                                            Effect
====  ===============================================  ==============================================
1     write 0x01 CONTROL = 0x00000000                  clusterer disabled, required for the test
2     write 0x0A BIST_CONTROL = 0x00000001             test starts, busy (bit 8) set, done (bit 9)
                                                       cleared
3     read 0x0A BIST_CONTROL until bit 9 is 1          test finished
4     read 0x0B BIST_RESULT                            one fail bit per macro, 0 when all pass
====  ===============================================  ==============================================

A start while enable is 1 is ignored and sets STATUS.bist_refused (bit 1).
A start while a test runs is ignored. A pipe reset during the test makes the
result invalid, and enable must not be set while the test runs. After the
test the state banks hold the last background, and the sweep of the next
enable clears them.

The bits of BIST_RESULT are given below. Slices 0 to 2 stand in the west
column from south to north and slices 3 to 5 in the east column.

=======  ===================================  ==================================
Bit      Macro                                Instance
=======  ===================================  ==================================
0 to 5   window bank of slice 0 to 5,         u_core.u_slice<n>.u_window.u_macro
         RM_IHPSG13_1P_256x64_c2_bm_bist
6 to 11  state bank of slice 0 to 5,          u_core.u_slice<n>.u_state.u_macro
         RM_IHPSG13_2P_256x32_c2_bm_bist
=======  ===================================  ==================================

The results of the memory test are given below. The simulations run the
chip's RTL with the kit's SRAM models: in the chip bench (runs bist and
bist_fault, whose logs the hand-off holds), once as they are and then with
one read-data bit of each macro in turn held stuck, from the bench; and in
the own check ``make check-bist-fault``, with bit 5 of word 37 of slice 3's
state bank stuck at 1. The macros' clocks and the memory test logic of
both levels stay on the free clock (Mobara-CLS Specification, section
16.2), so the test runs as in earlier releases.

=======================================  ====================================  ==============================
Case                                     Result                                Run
=======================================  ====================================  ==============================
kit models                               BIST_RESULT 0x00000000, every macro   sign-off bench run bist,
                                         passes                                release_1_6_chip
a read-data bit of macro n stuck, for    BIST_RESULT with bit n alone set,     sign-off extra bench
each n from 0 to 11 in turn              0x00000001 to 0x00000800; after the   bist_fault, release_1_6_chip
                                         faults 0x00000000 again
kit models, own check                    BIST_RESULT 0x00000000, done after 5  check-bist-fault,
                                         polls at 35.1 us                      release_1_6_chip
stuck bit in slice 3's state bank        BIST_RESULT 0x00000200 (bit 9), that  check-bist-fault,
                                         macro alone fails                     release_1_6_chip
timing of the bist mode, chip            setup +0.478 ns (slow), hold          release_1_6_chip, sign-off
                                         +0.094 ns (fast)
timing of the bist mode, slice           setup +0.254 ns (slow), hold          release_1_6_slice, sign-off
                                         +0.075 ns (fast)
=======================================  ====================================  ==============================

The chip's worst setup in the bist mode is that of the scan_out[3] output,
driven by the last flip-flop of chain 3
(``u_core.u_spine.u_tick.head_charge[3]``), the same path and figure as in
function mode. Between registers the worst setup slack is +0.49 ns, from
slice 5's lane_nbr[1] output (``u_core.u_slice5/lane_nbr[1]``) to slice 3's
dec_self input.

The bench reads the result over SPI after each run, and each line of its
log gives the value of BIST_RESULT and the pass or fail of each of the
twelve macros by bit number. The faults are planted in the simulation
alone; the kit's models are not changed.

7 Scan
======

Scan uses four chains, from scan_in[3:0] to scan_out[3:0] on the south side.
The tester sets the pins as below (Mobara-CLS Interface, section 1).

==========  ===============================================================
Pin         Setting in scan
==========  ===============================================================
test_mode   1, static. rx_clk and spi_sclk are replaced by clk behind their
            clock multiplexers, and the reset synchronizers are bypassed.
scan_en     1 to shift, 0 to capture
clk         25 MHz (40 ns) for shift and capture
rst_n       clears every register directly while low, held high to shift
scan_in     valid from 10 ns before to 4 ns after the rising clk edge
scan_out    strobed 10 ns before the next rising clk edge
==========  ===============================================================

The chains of the routed chip are given below. The lengths are those of the
routed floorplan check, and the shift delays those of the scan flush
simulation of the routed netlist (``make check-scan-chip``).

=====  ===========  ===========  ==========================================  ================
Chain  Flip-flops   Shift delay  Notes                                       Run
=====  ===========  ===========  ==========================================  ================
0      2,369        2,368        holds the falling-edge flip-flop            release_1_6_chip
1      2,370        2,370                                                    release_1_6_chip
2      2,370        2,370                                                    release_1_6_chip
3      2,370        2,370                                                    release_1_6_chip
=====  ===========  ===========  ==========================================  ================

The register behind spi_miso (``u_core.u_spi.spi_miso``) is the only
flip-flop on the falling edge of its clock. It shifts in the same clk cycle
as the rising-edge flip-flop after it, so chain 0 shifts in one cycle fewer
than it has flip-flops. The longest chain is 1.0004 times the shortest,
inside the 10% of the specification. The chains hold 9,479 flip-flops, the
5,945 of the top level and 589 in each slice.

Fourteen lockup latches (sg13g2_dllrq_1, named ``scan_lockup_0`` to
``scan_lockup_13``) stand where a chain passes from one clock tree to
another, as Mobara-CLS Specification, section 11 states. Two are at clock
domain exits, ``scan_lockup_0`` after the SPI domain and ``scan_lockup_1``
after the receive domain. Twelve are at the slices, which each have a
clock tree of their own: one before the scan input and one after the scan
output of each of the six slices. No chain starts or ends at a slice.
Each latch is open while its launching clock is low and adds no cycle to
the shift. The routed netlist of run release_1_6_chip holds these 14
latches, in the places given. The clock gates add none, because the
stitcher traces a gate from its output back to its clock input, so a
gated bank stays in its tree's domain. The gates'
test enable is scan_en, so every gate is open while the chains shift.
Sign-off times the shift mode at 40 ns with a worst hold slack of
+0.094 ns at the fast corner (release_1_6_chip).

The routed slice holds one chain of 589 flip-flops, and its scan flush
gives a delay of 589 cycles (``make check-scan-slice``,
release_1_6_slice).

Each scan_out pin is driven by the last flip-flop of its chain, also outside
test mode.

7.1 Capture
-----------

A capture pattern is shifted in with scan_en 1, then scan_en is lowered for
one cycle, whose rising edge captures, and raised again for the unload,
which shifts in the next pattern. Every pin keeps the tester's window of
the shift: inputs, scan_en among them, change from 4 to 30 ns after the
rising clk edge, and outputs are strobed 10 ns before the next one. The
sequence of one pattern is given below.

=========================  ===================================================
Cycle                      Pins
=========================  ===================================================
shift (chain length)       scan_en 1, rst_n 1, a load bit on each scan_in
last shift                 as above. A pattern with reset lowers rst_n here.
capture                    scan_en 0, the primary inputs applied, rst_n held;
                           the edge that ends this cycle captures
first unload               scan_en 1, rst_n 1 again; the expected outputs and
                           the first unload bit are strobed
=========================  ===================================================

rst_n must not change in the capture cycle. Through the clears and the logic
behind them it reaches the data pins of registers without a reset well
after it falls. At release 1.1 this took up to 11.7 ns at the slow corner
(run chip_10), too late for a fall at 30 ns to settle before the capture
edge, and this delay was not measured again since. Lowered in the last
shift cycle, rst_n has two cycles to those data pins, and one to the scan
inputs behind the cleared registers. The worst of those paths meets the
last shift edge with 3.848 ns to spare at the slow corner (run
release_1_6_chip). At the last shift edge
the registers with a reset hold their cleared value, and a register behind
one in its chain takes that value in place of its load bit.

The capture response of some registers is not defined, and the patterns
give X for them:

- the 96 read-data registers behind each slice's two macros (576 in all),
  because shifting drives the macros' enables at random, so their contents
  are unknown;
- the spi_miso register, which in test mode takes the falling clk edge at
  20 ns, inside the tester's window for scan_en and rst_n. It takes its
  scan input or its data by the tester's timing, so it has no load bit of
  its own, its unload bit is X, and so is the spi_miso pin in every
  pattern. Its output reaches only the spi_miso pad and the scan input of
  its chain successor, so an unknown value there changes no other captured
  bit. Its predecessor's captured bit is not observed.

The capture mode is timed at sign-off at both levels, with scan_en free.
The worst figures are given below (``make check-capture-timing``, the slice
alone and the chip flat with its slices, runs release_1_6_chip and
release_1_6_slice).

=====================================  ==========  ==========  ==========  ==========
Slack, ns                              chip slow   chip fast   slice slow  slice fast
=====================================  ==========  ==========  ==========  ==========
setup, every path                      +0.909      +5.869      +3.245      +4.455
hold, every path                       +0.226      +0.078      +0.217      +0.075
scan_en setup                          +2.681      +7.187      +3.727      +5.018
scan_en hold                           +2.558      +3.234      +4.173      +3.941
rst_n recovery                         +5.226      +8.062      +3.245      +4.455
rst_n removal                          +3.101      +3.400      +3.959      +3.838
rst_n fall to scan inputs, one cycle   +3.848      +7.546      +2.502      +4.204
=====================================  ==========  ==========  ==========  ==========

The worst setup at the chip is the spi_miso pin. The worst hold at the
chip ends at the data inputs of a slice's state macro
(``u_core.u_slice2/u_state.u_macro``) at both corners. The worst scan_en
setup at the chip ends at a register of the rescan queue
(``u_core.u_spine.u_rescan.next_index[4]``) at the slow corner.

7.2 Capture patterns
--------------------

``make check-scan-capture`` writes a pattern file for each level from the
routed netlist simulated without delays, and drives the same netlist with
its routed delays from that file as a tester would: at the slow corner with
every input changing 30 ns after the edge, and at the fast corner with
every change at 4 ns. In the slow run rst_n falls at 4 ns. Falling at
30 ns, its clears reach the data pins of registers without a reset after
the last shift edge, where scan_en selects the scan input, and the kit's
cell model checks the data pin there all the same. When this was tried at
release 1.1, 11 registers turned X. The late fall is judged by the timing
above instead.

In the capture cycle scan_en is 0, so each clock gate opens or stays closed
by its own enable. A gated bank whose enable is low keeps its load bits
through the capture edge, and the expected unload gives them so.

The figures are those of runs release_1_6_slice and release_1_6_chip.

=======  ========  ===============  ===========  ===================================  =====================
Level    Patterns  Bits compared    Bits masked  Runs, all without a mismatch or a    Run
                   a run            a run        timing-check violation
=======  ========  ===============  ===========  ===================================  =====================
slice    12        6,948            1,152        no delays, slow, fast                release_1_6_slice
chip     8         71,304           4,624        no delays, slow, fast                release_1_6_chip
=======  ========  ===============  ===========  ===================================  =====================

The first two patterns of each level are a random load and its complement,
so every register but the masked ones is loaded with both values, and the
third holds rst_n low over the last shift edge and the capture edge. The
files are the hand-off's ``LEVEL.patterns`` and give, for each pattern,
each chain's load, the primary inputs, the expected outputs and each
chain's expected unload, with the clocking and the bit order in their
header.

These patterns are a capture test of the chains and the test-mode clocking.
They are not a production pattern set: no test generator was used, and
their stuck-at fault coverage was not measured.

8 Layout features
=================

8.1 Empty square
----------------

A square of 250 by 250 um at the northeast corner of the core is left empty
for the test-chip group's process monitor and temperature diode. In die
coordinates it spans x from 2116.40 to 2366.40 um and y from 2116.28 to
2366.28 um, as the routed layout of run release_1_6_chip gives it. It
holds no cell, macro, wire, power strap, Metal1 rail or fill shape. Every
routing layer carries an obstruction over it, and the rows stop at its west
edge. The routed floorplan check found it empty on run release_1_6_chip
(0 cells and 0 supply shapes in it).

Only the monitor and the diode may be placed there. All 72 pads carry
signals or supplies of this design, and none is reserved for the monitor or
the diode. The nearest pads are xoff (north 18), above the square, and
the core supply pair vdd_6 and vss_6 (east 17 and 18), beside it.

8.2 Seal ring and fill
----------------------

The kit's seal ring is drawn round the routed chip at the die's 2.717 mm
side (``make chip-gds``). Bond pads and seal ring take the outer 140 um of
each side, and the pads the next 180 um. Density fill is then drawn in
tiles on Activ, GatPoly and every metal from Metal1 to TopMetal2. It keeps
10 um inside the seal ring and from the bond pads, and stays out of the
empty square and off the SRAM arrays. The fill drawn on run
release_1_6_chip is given below.

==========  ==============
Layer       Fill (mm2)
==========  ==============
Activ       0.245
GatPoly     0.171
Metal1      0.774
Metal2      2.414
Metal3      1.139
Metal4      1.326
Metal5      1.649
TopMetal1   1.148
TopMetal2   1.336
==========  ==============

The design rule check of the chip with seal ring and fill, 863 rules of
the kit with density and the project's own rule of space beside TopMetal2
lines wider than 5.0 um (TM2.bR), is clean on run release_1_6_chip, and so
is the slice's on run release_1_6_slice, without density. Layout against
schematic is clean at both levels. The chip's check leaves out 978 markers
of the pad rules (Pad.fR_M2 to Pad.fR_TM2) inside the kit's bond pad and
I/O cells, where each bond pad meets its cell, and takes each slice as a
black box that the slice's own run has checked.

9 Hand-off views
================

``make handoff`` collects the views of each level in build/handoff, from
the layouts that sign-off judged, and writes a manifest with the size and
SHA-256 checksum of every file. It fails if any view, log or report is
missing. Each level has its GDS (the chip's with seal ring and fill), LEF,
Liberty at the slow, typical and fast corners, routed netlist, SPEF at the
three corners, SDC for each mode (func, shift, capture, bist), written out
resolved by the timer so that they hold constraint commands alone, and its
scan capture pattern file. The chip's folder also holds the pad list. The
hand-off of release 1.6 was collected from the release 1.6 build (run
release_1_6_chip), and its manifest (``MANIFEST.tsv``) lists 47 files.

The SPEF files are the sign-off extraction of each level, the same files
that flat timing across both levels, the board-timing reports and the
chip's timing views rest on. The layout flow's own extraction is not handed
over. It counts the six stacked pin plates of each bond pad (Metal2 to
TopMetal2) as separate metal facing the pad's own blockages, and so puts
1.62 pF on each of the 48 bond pad nets of run release_1_6_chip, where the
kit's layer stack gives the pad's bottom plate about 0.07 pF. Over all
other nets of that run the two extractions differ by 1.8% in total (350.3
against 344.0 pF at the typical corner). The nets from the pad cells to the
bond pads carry no routed wire and have no entry in the SPEF.

The logs handed over with the views, each headed by the command and the
commit of the layout that made it, are the slow and fast board-timing
reports of the routed chip (section 4.2), the memory-test runs of the chip
bench and of ``make check-bist-fault`` (section 6), the scan flush of the
chip and the slice (section 7), and the capture timing and the capture
simulations of both levels (sections 7.1 and 7.2).

10 Release 1.2
==============

Release 1.2 added the scrub guarantee of Mobara-CLS Specification, section
7.6, as an ECO on the routed layouts of release 1.1. At its commit
(942cfdc) the RTL and scripts of release 1.1 are kept as released, so that
make rebuilds those layouts, and the change to the RTL and bench is a patch
that make applies to a copy of the project. This section is kept as the
record of that release. Its function, as release 1.4 has mended it, its
slice pin and its spare cells carry over to the current release, but its
ECO (section 10.3) and its figures (section 10.5) do not. Sections 1 to 9
give the figures of release 1.6.

10.1 Slice pin scrub_pass
-------------------------

Each slice has one new output, listed below with its place. No other pin
moved, and the chip routes each slice's scrub_pass to the spine.

==========  =========  ================================  ============  =====================
Pin         Layer      Place in the slice (um)           Edge          Budget at the pin
==========  =========  ================================  ============  =====================
scrub_pass  Metal3     0.36, 159.18, after sweep_start   inner (west)  0 to 5.0 ns after clk
==========  =========  ================================  ============  =====================

The pin is driven by a register through an output buffer, like every other
slice output, and takes the slice's common output budget with a load of
60 fF.

10.2 Epoch-step hold at the receive port
----------------------------------------

While the clusterer is enabled, a hit whose tick falls below the last tick
waits at the head of the input FIFO until every slice has scrubbed a whole
pass since the previous fall. In a real-time stream the wraps are hundreds
of thousands of core cycles apart, and the hold never acts. A replayed, generated or
corrupted stream that falls again within two passes is held for up to about
2,600 core cycles (19.5 us). The FIFO fills behind the held hit and the hits
that find it full are dropped and counted in HITS_DROPPED, as at any other
time. The longest hold seen in the bench was 2,095 cycles. A held hit
disarms the idle timer until it is taken.

10.3 The ECO
------------

At the commit of release 1.2, ``make eco`` runs these stages after the
release 1.1 layouts, each saving its database in the copy's
``build/LEVEL/results/.../eco/``. Its scripts, patch and sign-off
configurations are kept in the tree's ``eco/`` folder, outside the build
and CI, and run at commit 942cfdc only.

=====================  =====================================================================
Stage                  What it does
=====================  =====================================================================
start                  the release 1.1 layouts, rebuilt from the checkout, whose DEFs must
                       equal those of runs slice_6 and chip_10 (``eco/start.sha256``)
synthesis              the patched RTL with the level's own synthesis script
netlist patch          each register whose next state changed, each new register and port,
                       and the cone that feeds it, cut at routed nets proved equal by an
                       SMT solver; gates left without loads stay in place as tied spares
5_eco_1_patch          the patch on the routed database, and the slice's new pin
5_eco_2_place          new cells placed by their fan-in with every start cell locked, new
                       flip-flops as scan flip-flops in the nearest chain and on a new leaf
                       buffer from the parent net of the nearest clock leaf, the chip's
                       spare groups, and repair of the new cells alone
5_eco_3_route          incremental global and detailed routing of the changed nets, antenna
                       repair and fill cells; the chip then takes its seal ring and fill
=====================  =====================================================================

Each level's ECO sign-off configuration (``signoff/LEVEL_eco.toml`` at
that commit, ``eco/LEVEL_eco.toml`` in the tree) holds the release 1.1
layout as the start of a ``[frozen]`` check of pins, pin order, outline,
placement and clock tree, with the new pin, the new leaf buffer, the new
flip-flops and the spare flip-flops as its only exceptions.

10.4 Spare cells
----------------

Fifteen groups of spare cells stand at the top level, seven along the spine
between the slice columns and eight in the bands south and north of the
slices, clear of the empty square. Each group holds two each of
sg13g2_nand2_1, sg13g2_nor2_1 and sg13g2_inv_1, and one each of
sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_mux2_1, sg13g2_xor2_1, sg13g2_buf_2
and sg13g2_sdfrbpq_1, 163.3 um2 a group. Their inputs are tied low by four
sg13g2_tielo cells a group, and their outputs are open. The 180 spare cells
and 60 ties take 2,885 um2. In the layout of release 1.2, two gates of the
chip's old idle-timer logic, left without loads by the patch, stayed in
place as tied spares as well.

10.5 Figures of release 1.2
---------------------------

The table gives the figures of release 1.2 that differed from those of
release 1.1, from the release run (Mobara-CLS run record of release 1.2),
beside those of release 1.1. Sections 2 to 7 give release 1.6's.

================================  ====================  ====================
Figure                            Release 1.1           Release 1.2
================================  ====================  ====================
chip setup slack, slow            +0.337 ns             +0.236 ns
chip hold slack, fast             +0.099 ns             +0.099 ns
slice setup slack, slow           +0.213 ns             +0.172 ns
slice hold slack, fast            +0.072 ns             +0.084 ns
flat setup, platform Liberty      +0.337 ns             +0.236 ns
flat setup, kit Liberty           +0.165 ns             +0.054 ns
transmit margin, slow             0.337 ns              0.336 ns
chip IR drop (VDD)                1.06%                 1.063%
slice IR drop (VDD)               0.050%                0.058%
chip power, workload              85.45 mW              85.68 mW
slice power, workload             5.871 mW              5.896 mW
scan chains                       2,248 to 2,249        2,247 to 2,261
================================  ====================  ====================

The ECO added 56 cells to each slice and 349 to the chip, moved, resized
and removed none, and routed 109 nets of the slice and 386 of the chip
again.

11 Release 1.4
==============

Release 1.4 mends five faults of the function of release 1.3 and one
constraint of the slice, removes the delay cells behind the transmit data
registers, and keeps the pins, the pads, the registers and the board
interface of release 1.3. Both levels are implemented again from the RTL,
inside the die, the pad ring, the slice outline, pins and placement, and
the power grid of release 1.3. The faults and the cases that found them
are recorded in Mobara-CLS Design Review, findings 48 to 54.

11.1 Behaviour at the pins
--------------------------

The repairs change the records, the counters and the alarm pin in the cases
below, as Mobara-CLS Specification and Mobara-CLS Interface now specify
them. Everything else seen at the pins is as at release 1.3.

=============================  =====================================================
Repair                         Behaviour at the pins
=============================  =====================================================
replaced hits in rescans       A hit that the next new hit replaces in its ring
                               stays a neighbor of every rescan of the new hit
                               before it, so its cluster's record counts the hit
                               and the cluster leaves as one record.
close time while clusters      While the record FIFO is full, for example while
wait                           xoff is high, hits are still taken at the rated
                               five core cycles a hit. Records leave in the order
                               of the close times of their clusters. If waiting
                               clusters come to hold every slot, a hit that needs
                               a new cluster is counted in TABLE_FULL.
burst alarm                    All 16 stamps are aged against one close time on
                               every cycle, so alarm follows the count of records
                               inside the burst window, and a write of
                               BURST_WINDOW or BURST_THRESHOLD reaches the pin
                               within 12 clk cycles of SPI edge 40. A record that
                               waited for room counts with the close time of its
                               own cluster.
ticks far apart                A cluster shorter than 61,440 ticks keeps the tick
                               of its earliest hit as its first tick. A cluster
                               closes only once the close time has passed its last
                               tick by more than 2 Rt, also across tick gaps of
                               more than 32,768 ticks.
drops under a receive reset    A write of CONTROL.rx_reset or CONTROL.pipe_reset
                               in full-rate traffic counts no flushed hit in
                               HITS_DROPPED.
=============================  =====================================================

11.2 Transmit timing
--------------------

The transmit data registers drive their pad buffers without the delay cell
that each had at release 1.3, so the data change about 0.34 ns earlier
against tx_clk at the slow corner and 0.14 ns earlier at the fast corner.
In the same 1.2 ns window this leaves 0.249 ns on the late side and
0.353 ns on the early side at the slow corner (section 4.2).

11.3 Slice configuration inputs
-------------------------------

The slice's cfg_time_radius[7:0] and cfg_core_threshold[3:0] are ordinary
single-cycle inputs. The slice registers them on every cycle, and its
constraints and timing views time them against clk like every other slice
input, with no exception. Their budget at the slice pins, counted from the
mean clock arrival at the slice's registers, is given below (Mobara-CLS
Specification, section 15).

=============================================  ==============  ==============
Inputs                                         latest, ns      earliest, ns
=============================================  ==============  ==============
``cfg_time_radius``, ``cfg_core_threshold``    3.1             0.1
=============================================  ==============  ==============

At the chip these inputs come from the configuration registers, and the
paths from those registers into the slices are timed in one cycle like
every other path into a slice.

12 Release 1.5
==============

Release 1.5 mends one fault of the rescan queue of release 1.4 and repairs
the chip's hold with a wider margin, and keeps the pins, the pads, the
registers and the board interface of release 1.4. The chip is implemented
again from the RTL, inside the die, the pad ring, the slice placement and
the power grid of release 1.4. The slice is unchanged: its RTL, its
constraints and its routed layout are those of release 1.4. The fault and
the hold margin are recorded in Mobara-CLS Design Review, findings 55 and
56.

12.1 Behaviour at the pins
--------------------------

A new hit N+1 that replaces a hit in ring slot 4 to 7 of its wire, while
the receive port is idle after it, lets the last rescan of the new hit N
before it issue before the replaced hit is reported. That rescan now
still tests the replaced hit as a neighbor, and a rescan centered on a
replaced promoted hit takes that hit's own charge and label. The records
of such clusters count the replaced hit, as in the sequential order.
Everything else seen at the pins is as at release 1.4.

12.2 Hold margin
----------------

The chip's flow repairs hold at the fast corner with 0.12 ns of margin,
where release 1.4's flow kept 0.05 ns, because the kit's later cell
Liberty gives the scan paths into the SCD pins of the scan flip-flops up
to 0.092 ns less hold slack than the platform's copy that the flow reads.
The repair inserts 416 hold buffers at the top level, 269 after the clock
tree and 147 after global routing (43 at release 1.4). Flat timing of both
levels with the kit's later Liberty keeps +0.018 ns of hold at the fast
corner and +0.064 ns of setup at the slow one (``make
check-flat-timing-kit``, run release_1_5_chip).

12.3 Sign-off of release 1.5
----------------------------

In the release 1.5 build both levels gave SIGNOFF PASS, the slice with 28
checks (run release_1_5_slice) and the chip with 31 (run
release_1_5_chip), and both passed the release bars as well (29 and 32
checks). The project's own checks passed at both levels, and each of their
fault targets failed as it should.

13 Release 1.6
==============

Release 1.6 changes the chip's layout alone. Its RTL, constraints, pins,
pads, registers, board interface and slice are those of release 1.5; the
slice's routed layout is that of releases 1.4 and 1.5. The chip is laid
out again from release 1.5's synthesized netlist, inside the same die, pad
ring and slice placement. The two changes are recorded in Mobara-CLS
Design Review, findings 57 and 58.

13.1 Core ring
--------------

The core ring's VDD and VSS lines are 10 um wide on TopMetal1 and
TopMetal2 and stand 5.0 um apart, 3.0 um at release 1.5 (section 2.1).
The kit's rule TM2.bR asks 5.0 um of space beside a TopMetal2 line wider
than 5.0 um where the two run side by side for more than 50 um, and the
ring's TopMetal2 sides run 2,042 um along the south and north edges of the
core. The kit's deck, which the sign-off command runs with its recommended
rules, measures that rule as a shielded separation and marks no pair of
wide lines side by side, so the chip's sign-off also runs an own deck of
the rule with a transparent separation (items
``own/topmetal2_wide_space/TM2.bR``). On release 1.5's layout it marks the
ring at (1358.40, 337.04) and (1358.40, 2380.78) um; on release 1.6's it
marks nothing (run release_1_6_chip). ``make check-deck-cases`` holds the
deck to six drawn layouts of known answer.

13.2 Transmit clock
-------------------

The eleven transmit registers take their clock from one sg13g2_buf_16 at
their middle, behind which a subtree of their own reaches all eleven with
5 ps of skew; it is built and held before the core tree, which reaches
the buffer as one sink (section 4.2). The core tree alone had reached
tx_data[6] and tx_data[7] 0.54 ns later than the tx_clk divider in the
first layout with the wider ring. The transmit window keeps +0.479 ns
late and +0.482 ns early at the slow corner, and flat timing of both
levels with the kit's later cell Liberty +0.064 ns of setup and +0.036 ns
of hold (``make check-board-timing``, ``make check-flat-timing-kit``, run
release_1_6_chip).

13.3 Open items
---------------

In the release 1.6 build both levels gave SIGNOFF PASS, the slice with 28
checks (run release_1_6_slice) and the chip with 31 (run
release_1_6_chip), and both passed the release bars as well (29 and 32
checks). The project's own checks passed at both levels, each fault target
failing as it should, except the own deck's drawn cases, whose script
could not run in that build for a path defect that was then mended.
``make handoff`` collected the views of this build (section 9).

Two weaknesses stay open in Mobara-CLS Design Review. The cluster table
reads module variables inside a function, which an event-driven simulation
of the RTL can follow late while the netlists follow it at once (finding
46). Each scan output follows the last flip-flop of its chain in function
mode (finding 47), which costs 1.77 mW in the workload of release 1.6.

The sign-off rtl check of the chip left 35 of its 18,554 compare points to
random simulation (3 of 18,515 at release 1.5). The chip's design rule
markers inside the six slice outlines are not counted, since each slice is
judged by its own run: one 5 nm Metal2 sliver in each slice (M2.a, M2.b)
and 246 M2.d, 54 M3.d and 37 M4.d markers of the kit's extra rules, in run
release_1_6_chip. Their source was not examined.
