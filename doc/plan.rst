========================
Mobara-CLS Specification
========================

1 Overview
==========

Mobara-CLS is a density-based hit clusterer for the collection plane of a
liquid-argon TPC. It receives time-sorted hits from 384 wires, counts each
hit's neighbors within a programmable wire and time radius, grows clusters
from hits that reach a core threshold, and sends each closed cluster that
passes an energy cut as an 8-byte record. A sliding count of records drives
the alarm pin, and the registers are reached over SPI. The chip is built in
IHP SG13G2 with 72 pads, a 133 MHz core clock and 12 SRAM macros, for about
30,000 cells. The targets are those of Mobara-CLS Requirements. This
specification follows Mobara-CLS Architecture and holds where the two differ.
The differences and their reasons are recorded in Mobara-CLS Design Review.

The design has two levels. The hardened partition ``mobara_slice`` holds one
window bank, one state bank and the two compare lanes that read them, and is
placed six times. The soft module ``mobara_core`` sits inside the pad ring of
``mobara_chip`` and holds everything else. Its instances are listed below.

=================  ===================  ==========  ==========================================
Instance           Module               Clock       Function
=================  ===================  ==========  ==========================================
u_clk_rx_mux       mobara_clock_mux     \-          clk_rx, which is rx_clk, or clk in test mode
u_clk_spi_mux      mobara_clock_mux     \-          clk_spi, which is spi_sclk, or clk in test mode
u_rx               mobara_rx_front      clk_rx      beat capture and hit assembly
u_fifo             mobara_input_fifo    both        16 x 41-bit asynchronous input FIFO
u_spine            mobara_spine         clk         scheduler, rescan queue, decision, cluster table
u_slice0..5        mobara_slice         clk         window and state banks, lanes, scrubber
u_records          mobara_record_fifo   clk         8 x 64-bit record FIFO
u_tx               mobara_transmitter   clk         tx_clk divider and byte serializer
u_alarm            mobara_burst_alarm   clk         burst counter
u_spi              mobara_spi_slave     both        SPI frames and request handshake
u_regs             mobara_regfile       clk         registers and counters
u_bist             mobara_bist_ctrl     clk         March C- controller
=================  ===================  ==========  ==========================================

The reset synchronizers are listed in section 4. The ports, registers and the
formats seen at the pins are specified in Mobara-CLS Interface.

2 Pins and pad ring
===================

The chip has 48 signal pads and 24 supply pads, 18 on each side. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, which is sized for the
10 pF board load. The core supply uses ``sg13g2_IOPadVdd`` and
``sg13g2_IOPadVss`` (eight of each) and the pad ring supply
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss`` (four of each). Supply pads
are instances without ports and are kept through synthesis. A signal pad is
named ``u_pad_<port>``, with ``_<bit>`` added for a bus bit, and a supply pad
``u_pad_vdd_<n>``, ``u_pad_vss_<n>``, ``u_pad_iovdd_<n>`` or
``u_pad_iovss_<n>``.

The pad order is given in the next table. Position 1 is at the south end of
the west and east sides and at the west end of the north and south sides.
Supply entries give the suffix of the pad instance.

========  =============  =============  =============  =============
Position  West           North          East           South
========  =============  =============  =============  =============
1         vdd_0          rx_data[11]    tx_valid       scan_in[0]
2         vss_0          rx_data[12]    tx_first       scan_in[1]
3         rx_valid       rx_data[13]    tx_data[0]     scan_in[2]
4         rx_first       rx_data[14]    tx_data[1]     scan_in[3]
5         rx_data[0]     rx_data[15]    tx_data[2]     test_mode
6         rx_data[1]     vdd_1          tx_clk         scan_en
7         rx_data[2]     vss_1          tx_data[3]     rst_n
8         rx_data[3]     iovdd_1        tx_data[4]     vdd_7
9         iovdd_0        iovss_1        tx_data[5]     clk
10        iovss_0        vdd_2          tx_data[6]     vss_7
11        rx_data[4]     vss_2          tx_data[7]     spi_sclk
12        rx_data[5]     vdd_3          iovdd_3        spi_cs_n
13        rx_clk         vss_3          iovss_3        spi_mosi
14        rx_data[6]     iovdd_2        alarm          spi_miso
15        rx_data[7]     iovss_2        vdd_5          scan_out[0]
16        rx_data[8]     vdd_4          vss_5          scan_out[1]
17        rx_data[9]     vss_4          vdd_6          scan_out[2]
18        rx_data[10]    xoff           vss_6          scan_out[3]
========  =============  =============  =============  =============

The receive bus takes the west side and continues onto the west end of the
north side, with rx_clk near the middle of its 19 pads. The 11 transmit pads
are grouped at the south end of the east side with tx_clk in the middle of
the group, and the I/O supply pair of that side stands next to the group. The
clk pad is at the middle of the south side, below the spine, and is flanked
by a core supply pair. The xoff pad lies above the keep-out square of
section 12.2.

3 Clocks and modes
==================

The four clocks are given below. SDC clock names equal their source ports.

==========  =============  ==================  ===========================================
Clock       Source         Period              Logic
==========  =============  ==================  ===========================================
clk         pad            7.5 ns (40 ns       spine, slices, FIFO read side, record FIFO,
                           in scan shift)      transmitter, alarm, registers, memory test
rx_clk      pad            10 ns               receive front end, FIFO write side
spi_sclk    pad            100 ns              SPI frame logic
tx_clk      generated      15 ns               none, forwarded from a divider register
==========  =============  ==================  ===========================================

rx_clk and spi_sclk are asynchronous to clk. tx_clk is clk divided by two.
Every crossing between clk and the other two domains passes through a
``mobara_sync`` synchronizer or is qualified by one, as the next table gives.
Each synchronized or qualified path is timed with a maximum delay of one core
period (7.5 ns).

==========================  ==================================================
Crossing                    Method
==========================  ==================================================
FIFO pointers               Gray-coded, two-stage synchronizers both ways
FIFO read data              register file read, qualified by the synchronized
                            write pointer
receive drop events         carried to clk so that every drop is counted,
                            even at one per rx_clk cycle (section 7.7)
SPI request                 toggle synchronized into clk, with address and data
                            held in registers that are stable until acknowledged
SPI read data               holding register in clk, qualified in clk_spi by
                            the synchronized acknowledge toggle
xoff                        two-stage synchronizer into clk
rx_hold                     asynchronous assertion of the clk_rx reset
                            synchronizer, synchronous release
==========================  ==================================================

The four timing modes are given below. Mode names are fixed and each has its
own constraint file.

=======  =====================================  =========================================
Mode     Settings                               Clocks
=======  =====================================  =========================================
func     test_mode 0, scan_en 0, memory test    all four, clk at 7.5 ns
         idle
shift    test_mode 1, scan_en 1                 clk at 40 ns, with the clk_rx and clk_spi
                                                domains switched onto clk by their muxes
capture  test_mode 1, scan_en free              clk at 40 ns, as in shift
bist     test_mode 0, scan_en 0, memory test    all four, clk at 7.5 ns
         running
=======  =====================================  =========================================

In test mode the reset synchronizers are bypassed and rst_n drives each reset
directly, and the SPI frame logic is reset by rst_n alone. Scan capture cycles
run at the shift period. In capture the tester moves scan_en and rst_n from
4 to 30 ns after the rising clk edge, so the capture mode times the shift
paths, the functional paths and the change of scan_en at 40 ns. The
spi_miso register, on the falling edge, samples inside that window, and its
bit is unknown in every capture pattern.

4 Resets
========

Every reset is active low and asserted asynchronously. Apart from the two SPI
resets, each is released synchronously through a two-stage
``mobara_reset_sync`` in its own domain. The resets are listed below.

==================  ===============================================  ===================================
Reset               Source                                           Resets
==================  ===============================================  ===================================
core_rst_n          rst_n, synchronized into clk                     register file, counters, SPI
                                                                     request side, memory test
                                                                     controller, xoff synchronizer
pipe_rst_n          core_rst_n and not CONTROL.pipe_reset,           spine, slice logic, record FIFO,
                    resynchronized into clk                          transmitter, burst alarm
FIFO read reset     pipe_rst_n and not CONTROL.rx_reset,             input FIFO read side
                    resynchronized into clk
rx_rst_n            rst_n and not rx_hold, synchronized into         receive front end, input FIFO
                    clk_rx (rx_hold is rx_reset or pipe_reset)       write side
SPI frame reset     spi_cs_n high or rst_n low (rst_n alone in       SPI frame logic in clk_spi
                    test mode), released while spi_sclk is idle
SPI hold reset      rst_n                                            completed write's address, data
                                                                     and request toggle
==================  ===============================================  ===================================

CONTROL.pipe_reset and CONTROL.rx_reset are level bits, and a domain stays in
reset while its bit is 1. The configuration registers and the counters are
kept through both. No SRAM is cleared by a reset. The state banks are cleared
by the sweep that follows the next enable (section 8.3).

A reset of each domain alone has the following effect.

* rst_n resets every domain and returns the registers to their reset values.
* PIPE_RESET resets the clustering pipeline and, through rx_hold, the receive
  side as well. Hits in the input FIFO and in flight, open clusters and queued
  records are lost without being counted, and a record that is being sent is
  cut off. The epoch and last tick are cleared. If enable is 1 when the bit is
  cleared, the sweep runs before the first hit is taken.
* RX_RESET resets the receive front end and both sides of the input FIFO. A
  partial hit and the hits in the FIFO are lost without being counted. The
  spine keeps its work, its open clusters, the epoch and the last tick, so
  clusters close as they would have.
* The SPI frame reset acts between frames. A frame cut short by spi_cs_n has
  no effect, while a completed write survives in its holding registers and
  takes effect.

rx_hold asserts rx_rst_n between rx_clk edges, and the reset reaches the
receive front end and the FIFO write side at slightly different times. Drop
detection can pulse while it spreads, so each drop is first held for one
rx_clk cycle in a register that rx_rst_n clears, and only that register
moves the drop toggle, which keeps its level through rx_hold. A pulse that
the spreading reset makes up is cleared before it is counted. A drop found at
the last rx_clk edge before the reset arrives is lost in the same way, like
the partial hit.

No port accepts a transfer while the logic behind it is in reset. The receive
port ignores beats while rx_rst_n is asserted, the transmitter holds tx_valid
low and tx_clk still while pipe_rst_n is asserted, and the SPI port takes no
bit while its frame logic is reset. The first access after each reset is
specified in Mobara-CLS Interface, section 7.

5 Data formats
==============

A hit arrives as three 16-bit beats on the receive port, and a cluster leaves
as a 64-bit record on the transmit port. Both formats are given in Mobara-CLS
Interface, sections 2 and 3. The receive front end assembles the beats into
the 41-bit FIFO word below.

=======  ============================
Bits     Field
=======  ============================
40:32    wire (0 to 383)
31:18    tick
17:6     charge
5:0      time over threshold
=======  ============================

Wire w lives in the banks of slice w mod 6, at index w div 6. Each wire keeps a ring of
eight hits in four words, and word j holds ring slots 2j (bits 31:0) and 2j+1
(bits 63:32). The word address is {index[5:0], j[1:0]}. A window word holds
two hits laid out as below.

=======  ============================
Bits     Field of each 32-bit hit
=======  ============================
31:18    tick
17:6     charge
5:0      time over threshold
=======  ============================

A state word holds the 16-bit state of the same two hits, half h (bits
16h+15 to 16h) for ring slot 2j+h, laid out as below.

=======  ================================================================
Bits     Field of each 16-bit half
=======  ================================================================
15       valid
14:13    epoch
12       core
11       labeled
10:6     cluster slot
5:2      neighbor count, saturating at 15
1:0      in word 0, ring pointer bits, otherwise 0
=======  ================================================================

The ring pointer is the next slot to write. It is kept in word 0 as ptr[1:0]
in half 0 bits 1:0 and ptr[2] in half 1 bit 0, and half 1 bit 1 is 0.

An extended tick is 16 bits, {epoch[1:0], tick[13:0]}, and extended ticks
are compared modulo 65,536. Two ticks that always lie less than 32,768 ticks
apart, such as a neighbor and its center or the two last ticks of sums that
the cluster table combines, are compared by a - b, computed in 16 bits and
read as signed, so "a before b" means that a - b is negative. Two ticks that
can lie further apart are compared by their ages behind a reference tick at
or after both. An age is the reference minus the tick, as an unsigned 16-bit
number, and "a before b" then means that a has the greater age. The cluster
table compares two kinds of tick in this way: the first ticks of two sums that
it combines, and the last tick of a root or an alias against the close limit.
Their references are listed below.

===================  =========================================  ==========================================
Compare              Reference                                  Exact while
===================  =========================================  ==========================================
first ticks          4,096 ticks after the last tick of the     the cluster spans less than 61,440 ticks
                     sums being added
last tick and limit  the newest new hit taken                   both lie less than 65,536 ticks behind it
===================  =========================================  ==========================================

The two last ticks of combined sums lie within a few Rt of each other, far
less than 4,096 ticks apart. A cluster shorter than 61,440 ticks therefore
keeps the extended tick of its earliest hit as its first tick. While the
close limit lies 65,536 ticks or more behind the newest new hit, no root or
alias is closable. The burst window of section 9 takes an unsigned age
behind the close time.

6 Clustering
============

These rules define the records. The reference model computes them in the
sequential order of section 6.5, and the hardware gives the same records.

6.1 Configuration
-----------------

The rules use the channel radius Rc (0 to 2 wires), the time radius Rt (0 to
255 ticks), the core threshold K (1 to 15, where a written 0 acts as 1), the
energy cut E and the idle period I (core cycles, where 0 turns the idle timer
off). Their registers are given in Mobara-CLS Interface, section 6.

6.2 Window and epoch
--------------------

Each wire keeps its last eight hits. A new hit first replaces the oldest hit
of its wire, the one at the ring pointer. The replaced hit leaves the window
at once and is not compared with the new hit.

Every hit taken from the input FIFO, including one discarded while the
clusterer is disabled, has its tick extended. If its tick is lower than the
last tick, the tick has wrapped and the epoch is counted up by one (mod 4).
The last tick then takes the new tick. E_cur is the epoch of the newest hit
taken. A stored hit is live when its valid bit is set and its epoch is E_cur
or E_cur - 1 (mod 4), with E_cur read when the probe is issued.

For every input stream, a stored hit is a neighbor only if its tick, counted
without wrapping, lies within Rt of the center's. The two epoch bits give
this only while stale hits are cleared in time. A hit stored in epoch e is
stale once E_cur reaches e + 2, and it would be live again at e + 4, about
65,536 ticks later. A hit that would step the epoch therefore waits at the
head of the FIFO until every slice has scrubbed a whole pass since the
previous step (section 7.6), so each hit made stale by one step is cleared
before the next. The reference model keeps the epoch as an unbounded count.

6.3 Neighbors and counts
------------------------

A stored hit on wire w with extended tick T is a neighbor of a probe centered
on wire wc at extended tick Tc when it is live, it is not the center itself,
\|w - wc\| <= Rc, and \|Tc - T\| <= Rt.

A new hit's count is the number of its neighbors, and each neighbor's count
goes up by one. Counts saturate at 15. A hit is core when its count is K or
more. A neighbor that was not core and whose count reaches K in this probe is
promoted. It becomes core and is given one rescan. A new hit whose own count
reaches K is core at once and needs no rescan. Rescans change no count,
because each pair of hits was counted when the later of the two was probed.

6.4 Labels
----------

For a probe, M is the set of cluster slots of its neighbors that are core
(after this probe's promotions) and labeled. For a rescan, M also holds the
center's slot if the center is labeled. The center of a rescan is always
core. The target is chosen as follows.

* If M is not empty, the target is the lowest slot number in M.
* If M is empty and the center is core and unlabeled, the target is a new
  slot, the lowest free one. If no slot is free, one table-full event is
  counted, the center stays unlabeled and nothing is labeled.

A new hit that is not core takes the target if M is not empty, and stays
unlabeled otherwise. It merges nothing and labels no neighbor. A core center
with a target labels itself (if unlabeled) and every unlabeled neighbor, core
or not, with the target, and the roots of all slots in M are merged into the
root of the target.

A hit is added to the root of its cluster once, when it is first labeled. Its
charge is added to the energy, one is added to the hit count, its wire widens
the lowest and highest wire, and its extended tick widens the first and last
tick.

6.5 Order
---------

The reference order is sequential: each new hit, then the rescans of its
promotions in increasing position (section 7.5). The hardware issues the next
new hit before those rescans, and gives the same records except in the cases
below. In these cases the order is free, and verification must not depend on
the outcome.

a. An unlabeled non-core hit within reach of two different clusters, and
   which of them it joins.
b. The rescan of a hit that new hit N promotes and new hit N+1 replaces in
   its ring before that rescan runs. That rescan also reaches N+1, which the
   sequential order never compares with the replaced hit. The other rescans
   of N still see the replaced hit as a neighbor (section 7.5).
c. The order of records that close at the same close time.
d. Table-full events and closes within a few probes of the table's limit.
e. The rescans of a new hit N when N+1 is taken from a later epoch before
   they run, since E_cur at their issue is then that of N+1 and hits two
   epochs older than N are no longer live.

7 Probe pipeline
================

7.1 Schedule
------------

A probe is a new hit or a rescan. The scheduler issues one probe per slot. A
new hit takes five cycles (four reads and the window write) and a rescan four
(reads only). Edges are counted from edge 0, at which the hit leaves the FIFO
or the rescan is issued, and at which the slices register the command. The
next probe is issued at edge 5 after a new hit and at edge 4 after a rescan.
Only the slices that hold wires within Rc of the center, and within 0 to 383,
take part (cmd_valid), but every slice sees cmd_issue and so knows the
schedule.

A visible rescan goes first. A new hit is issued only when the FIFO is not
empty, no sweep is running, the table update queue is not full, no visible
rescan entry is pending, and at least two of the three rescan entries are
neither allocated nor reserved. Each new hit reserves an entry from its issue
until its edge 7, when the entry is created if the hit promoted anything. So
one probe, the next new hit, is issued between a new hit and the first rescan
of its promotions.

The cycle table of a new hit is given below. Its reads and state writes end
within ten core cycles of leaving the FIFO.

=========  ==========================================  =======================================
Edge       Slice                                       Spine
=========  ==========================================  =======================================
0          registers the command (cmd_*)               issues the probe
1 to 4     reads words 0 to 3 (window and state
           port A)
2 to 5     capture registers load the macro outputs
3          registers own_ptr (own slice of a new hit)
3 to 6     registers the lane outputs of words 0 to 3  takes the lanes of word k in cycle
                                                       3+k to 4+k, for k = 0 to 2
5          writes the new hit into the window (own
           slice, half selected by bit mask)
6 to 7                                                 decides from the word 3 lanes and the
                                                       partial sums, drives dec_*
7          registers dec_*, merges it into the four    registers the decision, creates the
           buffered words, writes state word 0         rescan entry, starts the table update
           (port B)
8 to 10    writes state words 1 to 3
=========  ==========================================  =======================================

A rescan followed at once by another probe is shown below. The next probe
reads each word before the rescan has written it, so every word is forwarded.

=========  =================================  ===========================================
Edge       Rescan R (issued at 0)             Next probe P (issued at 4)
=========  =================================  ===========================================
1 to 4     reads words 0 to 3
5 to 8                                        reads words 0 to 3
6 to 7     decision, drives dec_*             lane stage of word 0 merges dec_* into the
                                              forwarded word 0
7          decision registered, writes        lane outputs of word 0 registered
           state word 0
8 to 10    writes state words 1 to 3
10 to 11                                      decision
11 to 14                                      writes state words 0 to 3
=========  =================================  ===========================================

After a new hit the next probe is issued at edge 5 and reads at edges 6 to 9.
Its word 0 lane stage falls in cycle 7 to 8, after the new hit's decision has
been merged at edge 7, so no combinational merge is needed. The window write
at edge 5 comes before the next probe's first read.

7.2 Lane stage
--------------

Each slice runs two lanes, one for each half h of the word k being read. Let
st be the forwarded or captured state half and win the captured window half.
The lane stage computes the following.

* T = {st.epoch, win.tick}, and live = st.valid and st.epoch is cmd_epoch or
  cmd_epoch - 1.
* excluded is set for the replaced slot of a new hit (own slice, slot equal
  to the pointer) and for the center of a rescan (own slice, cmd_self_valid,
  slot equal to cmd_self_slot).
* nbr = live and not excluded and \|cmd_tick - T\| <= Rt.
* For a new hit, count' is the count plus one (saturating at 15) if nbr, else
  the count. prom = nbr and not core and count' >= K, and core' = core or
  prom.

The lanes return nbr, core', prom, labeled, slot, charge and T, together with
self (the center of a rescan, when cmd_self_valid) and evict (the replaced
slot of a new hit when it was valid, whose fields are then those of the
replaced hit). The channel radius is applied by the spine, which sends no
command to a slice outside Rc.

7.3 Forwarding
--------------

Each slice buffers the four state words of a probe from capture to write. For
the current probe's word k, if the previous probe's buffered word k has the
same index and its write edge is at or after this probe's read edge of word
k, the lane stage takes the buffered word in place of the captured one. After
a rescan, the next probe's word 0 lane stage falls in the rescan's decision
cycle (6 to 7), and the slice merges the combinational dec_* into the
forwarded word 0, both for the lane outputs and for the new buffered word.
Every lane output that reaches the spine is therefore already correct, and
the spine applies no correction. This compare, merge and select is the
one-cycle loop of the design and stays inside the slice.

7.4 Decision and table update
-----------------------------

The decision is made in cycle 6 to 7 from registered lane outputs. For a new
hit, count is the partial sum plus the word 3 neighbors, and core is count >=
K. A rescan center is core. M is the OR of the one-hot slots of every lane
with nbr, core' and labeled, plus the center's slot for a labeled rescan
center and the slot of a replaced-hit copy that is a core, labeled neighbor
(section 7.5). The target follows section 6.4. The spine drives dec_valid,
dec_border (core and a target exists), dec_self (a target exists, so the
center is labeled if it was not), dec_slot, dec_core and dec_count (the new
hit's own state). A new slot is marked taken at edge 7.

From edge 7 the table looks up the roots of M, applies the merges at one per
cycle, adds the sums of the newly labeled hits to the root of the target, and
updates the target's own last tick. The sums are formed in the spine from the
lanes of words 0 to 3 for the unlabeled neighbors, plus the center and an
unlabeled copy that is a neighbor. A queue of two decisions holds work
waiting for the table, and the scheduler issues nothing while it is full.

7.5 Rescan queue
----------------

The rescan queue has two entries, one per promoting new hit N. A new hit
reserves an entry when it is issued and keeps it only if its decision
promotes a hit. A new hit is issued only when no entry is waiting for its
rescans and one entry besides the reservation of the new hit in flight is
free. Because the rescans of N run before any new hit after N + 1, two
entries are never both needed by a third new hit. An entry holds the fields
below.

=======================  ==================================================
Field                    Content
=======================  ==================================================
center                   wire of N and the wire index in each slice
tick                     extended tick T_N
mask                     40 bits, one per promoted position
offsets                  8-bit tick offset T_N - T for each position
replaced copy            valid, center flag, position, wire, extended tick,
                         core, charge, labeled and slot of the hit that the
                         next new hit replaced
=======================  ==================================================

Position p = 8 (d + 2) + s names ring slot s of wire wc + d, for d from -2
to +2. Rescans of an entry run in increasing p. The center of a rescan has
tick T_N minus its offset. Since hits are time-sorted and a neighbor is at
most Rt older than N, eight bits hold every offset.

The new hit after N reports its replaced slot on own_ptr at its edge 3 and
the replaced hit on its evict lane in the lane cycle of its ring word, at
its edges 3 to 6. The entry keeps that hit as its copy wherever it lies,
from its allocation until a new hit reserves it again. The issue of the
entry's last rescan frees the entry, and can come at N+1's edge 5, before
the report of a hit in ring word 2 or 3; the entry then still takes the
center flag and the copy for that rescan, whose word 0 lane cycle follows
its edge 3. A rescan reaches hits up to Rc
wires from its center, which is up to 2 Rc wires from N and so can be
outside the 40 positions. If the copy's position is set in N's mask, the
center flag is set and the rescan of that position uses the copy as its
center. It then runs with cmd_self_valid 0, takes its label and charge from
the copy and writes no state for the center.

Every other rescan of the entry tests the copy as one more lane, with the
neighbor rule of section 6.3 against its own center and the epoch at its
issue. A core, labeled copy adds its slot to M, and an unlabeled copy is
labeled with the target and adds its charge, wire and tick to the sums. A
rescan that labels the copy, as a neighbor or as its center, writes the slot
into the copy at its edge 8. The next rescan is issued at edge 4 at the
earliest, so that write falls at the end of its word 0 lane cycle at the
latest. It takes the label from the write itself in that cycle and from the
copy from word 1 on. The rescans of an entry therefore see the copy with the
labels of those before them, as in the sequential order.

7.6 Scrubber and sweep
----------------------

A scrubber in each slice clears stale hits. It walks the 256 state words in
turn, and from word 255 on to word 0 again. It reads a word in a cycle in
which port A is not read by a probe, and checks it three cycles later, once
the data is captured. A half is stale when its valid bit is set and its
epoch is neither the slice's epoch nor the one before it. A word with a stale half is written back in the
next cycle in which port B is not written, with the valid bit of each stale
half cleared under a bit mask. A word without one is not written. If a probe
command or a buffered probe write of the slice touches the word's index
between its read and its write back, or its check where nothing is written,
nothing is written and the same word is read again. The scrubber stops while
the memory test runs.

A word takes four cycles (read, access, capture and check), and five when it
is written back. The time of one pass follows from the port cycles that
probes leave free, as given below.

=========================  =====================================  ======================
Probe traffic in slice     Free port cycles                       Pass
=========================  =====================================  ======================
none                       every cycle                            1,024 to 1,280 cycles
new hits back to back      one read and one write cycle in each   about 1,300 cycles
                           five-cycle slot
rescans back to back       no read cycle                          held for as long as
                                                                  they run
probes on the word's       as above, and the word is read again   held on that word for
index                      after each touch                       as long as they run
=========================  =====================================  ======================

Each slice reports on its scrub_pass pin that its scrubber has finished a
whole pass, with every word from 0 to 255 checked and cleared, that began
after the slice took the current epoch. A pass opens when the walk moves on
from word 255 to word 0, and when a sweep starts, because a sweep clears
every word. When the walk next moves on from word 255, or the sweep writes
word 255, scrub_pass rises if a pass was open, and it then stays at 1. The slice
registers cfg_epoch and so takes a step of the epoch one cycle after the spine. At that edge it closes the open
pass and clears scrub_pass. A slice therefore reports between one and two
passes after a step.

The spine keeps one bit per slice and a copy of the epoch one cycle old.
In the cycle after a step of the epoch, by a take or by the idle timer, the
epoch differs from its copy, the pins still show the report of the old
epoch, and the bits are cleared. Otherwise each bit is set while its
slice's scrub_pass is 1. While enable is 1, a head hit whose tick is lower
than the last tick, so that its take would step the epoch, is held until
all six bits are set and the epoch equals its copy. Every hit made stale by the
previous step is then cleared before the next one (section 6.2). The hold
acts on the head decode alone. A held head is not offered to the scheduler,
which goes on issuing rescans, and the issue, take and command logic has no
hold term.

In a real-time stream the ticks wrap hundreds of thousands of cycles apart
and the hold never acts. While it acts no new hit is issued, so the rescans
and buffered writes drain, and every scrubber finishes a pass begun after
the step within two passes of quiet cycles (about 2,600 cycles). The input
FIFO fills meanwhile, and hits that find it full are dropped and counted as
usual. Section 8.3 gives how the hold meets the idle timer and a disable.
The memory test runs only while enable is 0, so no head is held while the
scrubber stops for it. The pass report and the hold were added in release
1.2, as an ECO on the layouts of release 1.1.

The sweep writes zero to all 256 words of each state bank through port B and
holds sweep_busy until it ends. It runs when enable rises, after every
release of the pipeline reset while enable is 1, and after the idle timer
has closed every root. The idle timer steps the epoch by two without a hold,
which can make stale hits live again, so no hit is taken until its sweep has
cleared the window.

7.7 Rates
---------

The sustained rate is five core cycles per hit plus four per promotion. At
133.3 MHz this serves 26.7 million hits per second without promotions,
against 33.3 million delivered by the receive bus at one hit per three
rx_clk cycles. The 16-entry input FIFO absorbs bursts. At the full receive
rate and without promotions an empty FIFO fills in about 2.4 us (80 hits),
after which hits are dropped and counted. The sustained workload reports the
core cycles per hit in steady state less four for each promotion, and the
specification's limit for it is 5.0.

The hold of section 7.6 acts only when the tick falls again within two scrub
passes of its last fall, which a real-time stream never does, so the
sustained workload stays at 5.000 cycles per hit. While a hold acts no hit
is taken for up to the 2,600 core cycles of section 7.6 (19.5 us). At the
full receive rate the FIFO is full after 16 hits, and about 630 more are
dropped and counted in that time.

Receive drops can come one per rx_clk cycle, when beats 0 follow each other,
and every one of them is counted.

7.8 Slice pins
--------------

The slice pins are grouped below. Every output is driven from a register. The
spine holds a [5:0] array of each slice-side signal.

==================  ======================================================  ========================
Group               Pins                                                    Timing
==================  ======================================================  ========================
clock, reset, test  clk, rst_n (pipeline reset), test_mode, scan_en,        \-
                    scan_in, scan_out
configuration       cfg_time_radius[7:0], cfg_core_threshold[3:0]           registered in the slice
epoch               cfg_epoch[1:0]                                          registered in the slice
sweep               sweep_start (pulse), sweep_busy, scrub_pass             \-
command             cmd_valid, cmd_rescan, cmd_own, cmd_index[5:0],         registered at edge 0
                    cmd_tick[15:0], cmd_epoch[1:0], cmd_self_slot[2:0],
                    cmd_self_valid, cmd_hit[31:0], cmd_issue
lanes               lane_valid, lane_nbr[1:0], lane_core[1:0],              edges 3 to 6
                    lane_prom[1:0], lane_labeled[1:0], lane_slot[9:0],
                    lane_charge[23:0], lane_tick[31:0], lane_self[1:0],
                    lane_evict[1:0]
pointer             own_ptr_valid, own_ptr[2:0]                             edge 3 of a new hit
decision            dec_valid, dec_border, dec_self, dec_slot[4:0],         combinational in cycle
                    dec_core, dec_count[3:0]                                6 to 7, registered at 7
memory test         bist_en, bist_write, bist_read, bist_addr[7:0],         registered in the slice
                    bist_data, bist_clear, bist_fail_window,
                    bist_fail_state
==================  ======================================================  ========================

cfg_epoch is the spine's epoch. The slice registers it for the scrubber, so
a step reaches the scrubber one cycle after the spine takes it, while the
lanes use cmd_epoch. scrub_pass is the pass report of section 7.6, driven
from a register. It clears at the edge at which the slice takes a new epoch,
so in the cycle after a step it still shows the report of the old epoch, and
the spine clears its bits then. The pin stands on the inner edge beside the sweep
pins.

8 Cluster table, closing and output
===================================

8.1 Cluster table
-----------------

The table has CLUSTER_SLOTS = 16 slots, the low end of the accepted range of
16 to 32. The first synthesis gave 38,568 cells at the top level with 24
slots and 2,745 in each slice, 55,038 in all against a planned 30,000, and
16 slots come nearest that figure. Each slot is free, a root or an
alias. The root of a slot is the slot itself for a root and its parent for
an alias, one step away. A root holds the energy (saturating at 65,535), the
hit count (saturating at 255), the lowest and highest wire, and the first
and last extended tick. Every slot also keeps its own last tick, the newest
extended tick of any hit labeled with that slot number. Merging root B into
root A adds B's sums to A (saturating), widens A's extents, makes B an alias
of A and points every alias of B at A.

8.2 Closing
-----------

The close time is the extended tick of the newest new hit whose rescans have
all run and whose table updates have all been applied. A root closes when
the close time passes its last tick by more than 2 Rt. No pending work can
reach it then, because a pending rescan's center is at most Rt older than
its new hit, which is no older than the close time, and its neighbors are at
most Rt older again. For the same reason an alias is freed by itself once
the close time passes its own last tick by more than 2 Rt.

A closing root takes no further joins and its ticks are not compared again.
A closing root leaves when the record FIFO has room, in the order given
below. Its record then goes to the record FIFO if its energy is at least E,
and the root frees itself and all its aliases. When no slot is free for a
core probe that needs one, the table-full event of section 6.4 is counted,
and a later probe can still label the hit.

While the record FIFO is full, a closing root waits and keeps its slot. The
close time moves on meanwhile and new hits are issued as section 7.1 gives,
so the rate of section 7.7 holds. Roots leave in the order of the close times
at which they closed, so a root that closes later waits behind a waiting one
whatever their slots, and roots of one close time leave in either order.
The roots that become closable in one cycle form a generation, which keeps
that cycle's close time as the stamp of their records (section 9). Closes
are taken from the oldest generation that still holds a waiting root. The
table holds up to 16 generations, one per slot, since each holds at least
one root.

Waiting roots can come to hold every slot, for example while xoff is held
high. Hits are then still taken at the same rate, and a core probe that
needs a new slot counts a table-full event until a record enters the FIFO
and frees one. The reference model frees a slot as soon as its root closes,
so while roots wait, the table-full events and the records of the clusters
that met a full table are free in the sense of section 6.5.

8.3 Idle timer, enable and disable
----------------------------------

When I is not 0 and no hit has been taken from the FIFO for I core cycles,
with no work pending, the idle timer closes every root as in section 8.2,
advances the epoch by two and clears the window with the sweep of section
7.6. No hit is taken until the sweep ends. Every slot is
freed, a root that has a record once that record has entered the FIFO. The
timer fires once per silence, and the next hit re-arms it. A head held
for a scrub pass (section 7.6) disarms the idle timer, because a hit has
arrived and the stream has not gone quiet. The timer then neither counts nor
fires until the held hit is taken, which arms it again from 0. The timer's
count and fire condition are unchanged.

While enable is 0, the scheduler takes hits from the FIFO and discards them,
and they are counted as dropped. When enable falls, the probes, rescans and
table updates in flight finish, and then every root closes as for the idle
timer, without a change of epoch. When enable rises, and after every release
of the pipeline reset while enable is 1, the sweep of section 7.6 clears
every state word, and no hit is taken until it ends. If enable rises again
before the closes of a disable have finished, the sweep starts after them.

A discard is not held for a scrub pass, because no probe runs while enable
is 0 and the next enable sweeps the window. A head that is held when enable
falls is released, and it is discarded once the work in flight has
finished.

8.4 Record FIFO and transmitter
-------------------------------

The record FIFO holds eight records. A record carries the root's energy, hit
count, lowest and highest wire, the low 14 bits of its first extended tick,
and its span, the last minus the first extended tick as an unsigned 16-bit
difference, saturating at 255.

The transmitter sends each record as eight bytes, most significant first, one
per tx_clk cycle (16 core cycles a record), with tx_first on the first byte.
tx_clk is a divide-by-two register that toggles every clk cycle while the
pipeline is out of reset. The output registers change only on clk edges at
which tx_clk rises, and the divider and every output register sit beside
their own pads. The synchronized xoff is sampled at record boundaries only.

9 Burst alarm
=============

Each record that enters the record FIFO is stamped with its close time, and
the alarm block keeps the last 16 stamps. The count is the number of those
stamps whose age, the close time minus the stamp, is less than the burst
window W. The age is an unsigned 16-bit difference, because a stamp is never
newer than the close time. The alarm output is (B is not 0) and count >= B,
registered, where B is the burst threshold.

A record's close time is the one at which its root closed, so a record that
waited for room (section 8.2) enters with a stamp older than the close time.
It counts only if its age is then less than W.

All 16 ages are compared with W in every cycle, against one close time, and
the results are registered before they are counted. The pin therefore
follows a record that enters, a move of the close time or a write of W two
cycles after the change, and a write of B one cycle after it.

Note that the count changes only when a record enters or the close time
moves, so the alarm holds through a silence. The records closed together by
the idle timer or a disable count as a burst. The first hit after the idle
timer moves the close time on by at least 32,768 ticks. An age is taken
modulo 65,536, so a stamp more than 65,535 ticks old can count again.

10 Memory test
==============

One March C- controller drives the BIST ports of all twelve macros at once,
with the same address and operation on each, at the core clock. It is
started by BIST_CONTROL.start while enable is 0. The march elements are
listed below, over addresses 0 to 255.

=======  ===========  ======================
Element  Order        Operations
=======  ===========  ======================
1        up           w0
2        up           r0, w1
3        up           r1, w0
4        down         r0, w1
5        down         r1, w0
6        up           r0
=======  ===========  ======================

Here 0 and 1 are the all-zeros and all-ones backgrounds (bist_data). The test
takes 2,560 operations plus a few cycles of pipeline, about 19.3 us at
133 MHz.

The controller's outputs are registers. The slice registers them next to its
macros at edge t and drives the macro BIST pins in cycle t to t+1, and the
macro acts at t+1. Read data is captured at t+2 by the same capture registers
as in function, compared with the expected background in cycle t+2 to t+3,
and a mismatch sets the macro's sticky flag at t+3. The window bank uses port
A for reads and writes. The state bank writes through port B's BIST pins and
reads through port A's. A_BIST_EN and B_BIST_EN follow bist_en, which is
static during a test. The controller waits at least four cycles after its
last read, then loads one fail bit per macro into BIST_RESULT and sets
BIST_CONTROL.done.

Neither the test nor scan adds logic between a macro's read data and its
capture register, and this is checked on the routed netlist. After a test
the state banks hold the last background, and they hold no valid hit only
after the sweep of the next enable.

The chip testbench checks the memory test in two runs. Run bist tests the
twelve macros as they are and expects BIST_RESULT to read 0. Run bist_fault
holds one read-data bit stuck in each macro in turn, bit 37 of a window bank
or bit 19 of a state bank, at 0 for an even macro number and at 1 for an odd
one. Each test must set the BIST_RESULT bit of that macro alone, and a final
test with no fault must read 0 again. The fault is forced on the A_DOUT pin
of the macro model by probes bound into the models, so the kit's models stay
unchanged in RTL and in every netlist. Because the probes reach inside the
design, run bist_fault is built only with MOBARA_MACRO_FAULTS defined and the
probe file added, and the sign-off configuration runs it as an extra bench.
The plusarg +bist_macro=N repeats the test of macro N alone.

11 Scan
=======

Scan uses four chains, whose lengths must be within 10% of each other (the
longest at most 1.1 times the shortest). Each slice carries one segment,
stitched in the slice's own layout between its scan_in and scan_out pins.
The top level stitches the six segments and its own flops by location after
the first global placement. Two chains carry two slice segments and two
carry one, and the top-level flops are shared out so that the lengths meet
the 10% rule. The chains start at scan_in[3:0] and end at scan_out[3:0] on
the south side. The RTL ties scan_out to 0.

A lockup latch is inserted wherever a chain passes from one clock tree to
another, that is at each entry to and exit from a slice and at each passage
between the clk tree and the clk_rx or clk_spi tree. The macro capture
registers are scan flops in the chains: the scan multiplexer is inside the
flop cell, so each read data pin still drives the flop's D pin with nothing
between, and the routed-netlist check of that rule counts them. The memory
test covers the read path itself. scan_en is given its own buffer tree.

12 Floorplan
============

12.1 Slice
----------

The slice is 800 by 390 um. The window macro RM_IHPSG13_1P_256x64_c2_bm_bist
(784.48 by 118.78 um) is placed at the top with its pins down (R0), and the
state macro RM_IHPSG13_2P_256x32_c2_bm_bist (702.83 by 136.97 um) at the
bottom with its pins up (MX). Both macros stand against the slice's outer
edge. The logic channel between them is 134.25 um tall, about 32 rows after a
5 um halo at each macro. The 97 um left beside the state macro at the inner
edge widens the channel where the slice pins are.

The channel holds the capture registers in the rows under the macro pins,
and the lane stage, lane output registers, write buffer, scrubber and BIST
registers towards the inner edge. The slice pins are on its inner short edge
(west in R0). Signals use Metal1 to Metal5, and the slice's supply pins are
on TopMetal1.

12.2 Chip
---------

The slices stand in two columns of three, u_slice0 to u_slice2 in the west
column from south to north and u_slice3 to u_slice5 in the east column. The
west column is mirrored (MY), so both columns face a central spine. The core
is a square of side S, and the regions below are given in core coordinates
from its southwest corner. The values are those of the plan's area estimate
(section 12.3).

================  ====================  =====================  ============================================
Region            x (um)                y (um)                 Contents
================  ====================  =====================  ============================================
receive channel   0 to 20               0 to S                 receive capture registers within about
                                                               50 um of their pads, rx_clk tree
west column       20 to 820             B to B + 1170          u_slice0 to u_slice2, MY
spine             820 to S - 820        B to B + 1170          scheduler, rescan queue, decision, tick
                  (272 um wide)                                extension, cluster table at mid-height
east column       S - 820 to S - 20     B to B + 1170          u_slice3 to u_slice5, R0
transmit channel  S - 20 to S           0 to B + 1170          transmit output registers and divider
                                                               beside their pads
band above        20 to S - 20          B + 1170 to S          receive front end and input FIFO in the
                                                               northwest, table extension above the spine
keep-out          S - 250 to S          S - 250 to S           nothing
band below        20 to S - 20          0 to B                 SPI slave, register file and memory test in
                                                               the middle, record FIFO and alarm towards
                                                               the east
================  ====================  =====================  ============================================

Here B = (S - 1170) / 2 is the height of each band, about 420 um for S = 2,016 um.
The spine takes the width left between the columns and holds the scheduler
and the decision logic. The cluster table is left where placement puts it,
in the band below beside the record FIFO: holding it in the middle of the
spine and the band above made the worst register path -2.89 ns instead of
-0.61 ns and added 64% of wire length (chip run 2). The
250 um keep-out square at the northeast core corner holds no cell, macro,
wire or power stripe. The xoff pad stands above it, so the xoff wire runs
west between the pads and the core and enters the core beside the square,
where its synchronizer is placed.

12.3 Core and die size
----------------------

Core utilization is the area of every standard cell of both levels, fill and
decap aside, plus the twelve macros, over the chip's core area, and the
requirement is 53%. It is measured on the placed design, after the scan
flip-flops are in and placement repair has run, because synthesis alone
leaves out about 10% of the cell area. The figures below come from chip run 4
(runs/chip_4.rst) with the slice of slice run 3.

=====================  =================================================  ================
Quantity               Derivation                                         Value
=====================  =================================================  ================
macro area Am          6 (784.48 x 118.78 + 702.83 x 136.97) um2          1.137 mm2
top-level cells        placed, fill and decap aside                       0.601 mm2
slice cells            6 x 69,219 um2 (routed slice)                      0.415 mm2
core area              (cells + Am) / 0.53                                4.062 mm2
core side S            square root, on the row and site grid              2016.00 x 2014.74 um
core ring band         ring straps and spacing, each side                 30 um
pad band               180 um pads standing 140 um inside the die edge    320 um
die side               S + 2 (30 + 320) um                                2.717 mm
=====================  =================================================  ================

The first synthesis gave 0.504 mm2 at the top level and 0.296 mm2 in the six
slices (0.8 mm2 in all, the plan's estimate). Sized from that figure the core
was 1.910 mm and the placed design then filled 58% of it, so the core was
enlarged to the values above.

Between the corner cells each side leaves the die side less 640 um, which
is 2,077 um for the 2.717 mm die, for 18 pads of 80 um. The pads are spread
at a pitch of about 110 um, so the transmit group covers the first 1,150 um
of the east side of the core. The spine is S - 1,640 um wide and each band
(S - 1,170) / 2 um tall, so the keep-out square fits in the band above for
any S of 1,670 um or more. The floorplan check holds the placed design and
the flow's settings to the 53% utilization, the keep-out, the pin sides, the
macro orientations, the scan chains and the routing layers.

13 Power grid
=============

Each slice has Metal1 rails, Metal5 straps over both macros that join the
macros' Metal4 supply pins, and TopMetal1 straps that are its supply pins.
The chip has a core ring on TopMetal1 and TopMetal2 joined to the 16 core
supply pads, TopMetal2 straps across the core that join each slice's
TopMetal1 straps and stop at the keep-out square, and TopMetal1 straps over
Metal1 rails in the top-level rows. The I/O supply pads feed the pad ring
only.

Static IR drop is limited to 3% per rail, shared as 2% at the chip level
(24 mV at 1.2 V) and 1% in the slice (12 mV), because the drops of the two
levels add. The strap widths and pitches are set in the grid scripts and
checked by static IR analysis at each level.

14 Clock trees
==============

The clk tree starts at the south pad and runs up the spine to the six slice
clock pins and the top-level registers. It is balanced against the slices'
own insertion delay, as their timing views give it. Each slice has its own
tree from its clock pin to its registers and to the macros, whose A_CLK and
A_BIST_CLK (and B pins alike) share one net, so read data is timed from one
clock pin in every mode. A_DLY and B_DLY are tied high.

rx_clk has a local tree in the receive channel and the northwest band, kept
shallow for the input window of section 15. spi_sclk has a small tree in the
south band. tx_clk comes from the divider register among the transmit pads,
and the clock leaves of the transmit output registers are balanced against
the divider's: all eleven registers hang on one buffer of their own at
their middle, with a subtree of their own built before the clk tree. The
clock multiplexers at the roots of clk_rx and clk_spi, and
any clock gate, are wrapper instances.

15 Timing budgets
=================

Setup uses 0.25 ns and hold 0.05 ns of uncertainty. Setup is checked at the
slow corner (1.08 V, 125 C), and hold at the slow and fast corners, with 5%
on-chip variation. The budgets that shape the floorplan are derived below.

The SRAM read path is the tightest register path in the slice. Its budget at
the slow corner is given below.

====================================  ==============
Item                                  ns
====================================  ==============
clock period                          7.50
setup uncertainty                     -0.25
macro clock to read data              -5.2 to -5.4
5% derate on it                       -0.27
capture register setup                about -0.1
left for wire, slew and skew          about 1.5
====================================  ==============

The macro's read data pins drive weakly, so each capture register is placed
within about 100 um of its pin, with nothing between the pin and its D input.
The capture registers load on every cycle and have no enable.

The macro inputs need about 0.85 ns of hold at the slow corner, more than the
clock skew inside the slice can supply, so hold buffers are placed on the
address, data and control inputs in the slice's channel.

The other budgets that cross a boundary are listed below.

==========================  ==================================================
Path                        Budget and placement
==========================  ==================================================
capture to lane output      one cycle, across up to 800 um of the channel to
                            the lane output registers at the inner edge
decision loop               one cycle from the lane output registers through
                            the spine's decision and back to the slices'
                            merge, so lane outputs and dec_* inputs sit at the
                            slice pins facing the spine
command issue               one cycle from the FIFO head through the tick
                            extension to the command registers of six slices
memory test                 one cycle from the controller's registers in the
                            band below to the farthest slice's registers
receive input               data valid 2.0 ns each side of rx_clk, so the
                            rx_clk latency to the capture registers, less the
                            data's pad delay, stays between about -1.6 and
                            +1.6 ns
transmit output             1.2 ns window less 0.25 ns uncertainty leaves
                            about 0.95 ns for the spread of clock arrival and
                            pad wiring among the divider and the ten output
                            registers
SPI                         inputs valid 10 ns each side of the rising
                            spi_sclk edge, and spi_miso, launched on the
                            falling edge, has 40 ns to reach its pin
==========================  ==================================================

The slice is laid out on its own, against budgets at its pins that count
from the mean clock arrival at its registers. Each input budget below is the
latest arrival that flat timing of the routed chip (run chip_7, slow corner)
found at any of the six slices' pins, plus about 0.3 ns. The earliest
arrival is taken as 0.1 ns for hold. Every slice output leaves a register,
and 5.0 ns of the period is left for the spine's logic behind it.

==========================================================  ===========  ===========
Slice inputs                                                measured ns  budget ns
==========================================================  ===========  ===========
``cmd_tick``                                                5.18         5.5
``dec_slot``, ``dec_count``                                 4.99         5.3
``dec_valid``, ``dec_self``, ``dec_core``, ``dec_border``   4.45         4.8
``cmd_epoch``                                               4.29         4.6
``rst_n`` (``scan_en`` and ``test_mode`` are constant)      3.66         4.0
``cmd_hit``, ``cmd_index``, ``cmd_self_valid``              3.45         3.8
``bist_*``                                                  2.91         3.2
``cfg_time_radius``, ``cfg_core_threshold``                 2.79         3.1
``cmd_own``, ``cmd_valid``, ``cmd_issue``                   2.66         3.0
``cmd_rescan``, ``cmd_self_slot``                           2.26         3.0
``sweep_start``, ``cfg_epoch``                              1.83         2.2
``scan_in``                                                 0.96         1.5
==========================================================  ===========  ===========

In capture, scan_en and rst_n reach the slice from their pads, rst_n through
the release multiplexer of the pipeline reset, and the tester moves them
from 4 to 30 ns after the clk edge at the pins. Their budgets at the slice
pins are the arrivals that flat timing of the routed chip in capture found
(run chip_10), latest at the slow corner and earliest at the fast one,
against the clock at the slice registers, widened by about 0.3 ns. The
other slice inputs keep the budgets above in capture.

============  ===============  ===============  ===============  ===============
Input         latest, ns       budget max, ns   earliest, ns     budget min, ns
============  ===============  ===============  ===============  ===============
``rst_n``     34.2             34.5             4.2              3.8
``scan_en``   33.5             33.8             4.1              3.8
============  ===============  ===============  ===============  ===============

The read handshake has 8 turnaround cycles of spi_sclk (800 ns) between the
address and the data. The request reaches the clk domain within about four
core cycles and the acknowledge returns within two spi_sclk edges, so the
read data is ready several sclk periods before the end of the turnaround.

16 Clock gates
==============

The register banks that load on few cycles of the steady stream take their
clock through an integrated clock gate. Every gate is an instance of the
wrapper ``mobara_clock_gate`` around the kit's ``sg13g2_slgcp_1``, whose
latch samples the enable while clk is low. Its test enable is scan_en, so
that shift opens every gate and a capture cycle tests the enable logic. A
gated register keeps its name and reset, and its gate is its only load
enable. With each gate taken as a load enable, the slice's registers take
the same next state as those of release 1.2 on every cycle. The top level
did so at release 1.3, which added the gates, before the repairs of release
1.4 changed its function.

16.1 Gated banks
----------------

The gates are given below. Duty is the share of clk cycles (rx_clk cycles
for the input FIFO) on which the enable is high in the steady window of the
workload run, from the RTL simulation of ``make power-duty``.

=====================================  =======  =====  =====================================  ============
Bank (instance under ``u_core``)       gates    bits   enable                                 duty
=====================================  =======  =====  =====================================  ============
input FIFO ``storage[n]`` (rx_clk)     16       656    write of entry n                       0.9%
record FIFO ``storage[n]``             8        512    push into entry n                      0.04%
burst window ``stamp[n]``              16       256    record entered at stamp n              0.02%
table ``sums[s]`` (all but ``last``)   16       928    write of slot s                        0 to 1.9%
table ``sums[s].last``                 16       256    write of slot s, or later alias tick   0 to 1.9%
table ``parent[s]``                    16       80     merge into or through slot s           0
table ``generation[s]``                16       64     root of slot s joins a generation      0 to 0.05%
table ``generation_time[g]``           16       256    roots join generation g                0.02%
table update stages                    5        452    each stage's own load                  0 to 16.9%
rescan queue ``low_tick``, per word    8        640    fill of that word of the entry         3.9 to 7.0%
rescan queue ``mask``, per word        8        80     fill, or a rescan of a bit of it       4.3 to 8.3%
slice ``buffer_state[w]``              4        128    lane write of word w, or retire        15.2 to 17.1%
slice write-buffer tags, per word      4        48     lane write of word w                   8.4 to 8.6%
=====================================  =======  =====  =====================================  ============

In the synthesized netlists of run release_1_5_chip the top level has 141
gates over 4,180 of its 5,945 flip-flops, and each slice 8 gates over 176
of its 589. The table's update stages are ``held_*`` (82 bits),
``merge_*`` (84), ``write_*`` (159), the alias registers (37), and
``record_sums`` with ``record_stamp`` (90). A slot of the table loads its
sums on a write of its root, its last tick also on a later tick of an
alias, its parent on a merge, and its generation number when its root
joins a generation (section 8.2), so each slot has four gates. A
generation's close time is loaded in the cycle in which its roots join it,
and each of the 16 generations has its own gate. Each new hit fills one
word of a rescan entry a lane cycle, so the queue is gated by word. A
rescan clears one mask bit, and the other nine of its word then load their
own value.

16.2 Banks left on the free clock
---------------------------------

The following banks stay ungated, for the reason given.

==========================================  ==================================================
Registers                                   Reason
==========================================  ==================================================
busy counter ``counter[5]``                 steps on 78.5% of the window's cycles
configuration registers, event counters     their gates would have to open while the reset
``counter[0..4]``, memory test controller   is asserted (a two-state simulation applies an
                                            asynchronous reset only at a clock edge), and
                                            such a gate also passes the edge on which the
                                            reset ends, which the gating proof reads as a
                                            load where release 1.2 holds (284 flip-flops)
lanes' registers, slice memory test block   load on four cycles of every probe; the memory
                                            test block samples every cycle and must see
                                            bist_en fall
transmit output registers and divider       their clock arrival sets the transmit window at
                                            the pins (section 15)
receive capture registers, synchronizers,   never gated
read-data capture registers
table ``state[s]``                          six load conditions, one of them the close of
                                            every cluster, for 2 bits a slot
table ``complete_tick_of`` and ``newest``,  loaded by the same cycle's issue decision, too
rescan reserve fields                       late for the gate's earlier clock
FIFO pointers, record FIFO addresses,       small, or loaded on every cycle
alarm stamp pointer and ``recent`` flags,
generation pointers, status flags
==========================================  ==================================================

16.3 Enable timing and the clock tree
-------------------------------------

A gate's clock pin is reached earlier than its flip-flops, by the subtree
behind it, so its enable must settle by that earlier edge less the latch's
setup. Every enable is built from registered terms through a few levels of
logic, and none had to be moved a cycle earlier. The gates are nodes of the
clk tree, and the input FIFO's of the rx_clk tree. Each drives a buffered
subtree to its bank, built and balanced before the tree above it, so gated
and free registers share one arrival spread. The layout reports latency and
skew per gate and per tree after the tree is built and on the final
database (``*_clock_gates.rpt``), and the setup slack of every enable
(``*_clock_enables.rpt``).

The scan stitcher takes only scan flip-flops as chain elements, and traces a
clock gate from its output to its clock input, so a gated bank stays in its
tree's domain and needs no lockup latch.
