====================
Mobara-CLS Interface
====================

1 Ports
=======

Mobara-CLS receives hits on a 16-bit source-synchronous bus, sends cluster
records on an 8-bit bus with a forwarded clock, raises an alarm pin on bursts
of records, and is configured over SPI. The ports of ``mobara_chip`` are
listed below. Port names are fixed, and the pad placement is given in
Mobara-CLS Specification, section 2.

The clock gates of release 1.3 change nothing that is seen at the ports or
in the registers: every register takes the same value on every cycle as in
release 1.2, and the ports, their timing windows and the register map are
those of release 1.2.

===========  =====  =====  ===================  ===============================================
Port         Dir    Width  Timed by             Function
===========  =====  =====  ===================  ===============================================
clk          in     1      \-                   core clock, 133 MHz (25 MHz in scan shift)
rst_n        in     1      asynchronous         chip reset, active low
rx_clk       in     1      \-                   receive clock from the source, 100 MHz
rx_data      in     16     rx_clk               receive beat
rx_valid     in     1      rx_clk               beat present
rx_first     in     1      rx_clk               first beat of a hit
tx_clk       out    1      \-                   clk divided by two, forwarded
tx_data      out    8      tx_clk               record byte
tx_valid     out    1      tx_clk               byte present
tx_first     out    1      tx_clk               first byte of a record
alarm        out    1      clk, registered      burst alarm
xoff         in     1      asynchronous         pause the transmitter at a record boundary
spi_sclk     in     1      \-                   SPI clock, 10 MHz, mode 0
spi_cs_n     in     1      spi_sclk             frame select, active low
spi_mosi     in     1      spi_sclk             serial data in
spi_miso     out    1      spi_sclk             serial data out
test_mode    in     1      static               test clocking and reset bypass
scan_en      in     1      clk                  scan shift enable
scan_in      in     4      clk                  scan chain inputs
scan_out     out    4      clk                  scan chain outputs, driven 0 by the RTL
===========  =====  =====  ===================  ===============================================

The timing at the pins is given in the next table. Every output drives a
10 pF board load.

=================  ==========================================================
Interface          Timing at the pins
=================  ==========================================================
receive            rx_data, rx_valid and rx_first valid from 2.0 ns before to
                   2.0 ns after the rising edge of rx_clk
transmit           tx_data, tx_valid and tx_first change within 1.2 ns of the
                   rising edge of tx_clk
SPI inputs         spi_mosi and spi_cs_n valid from 10 ns before to 10 ns
                   after the rising edge of spi_sclk
SPI output         spi_miso valid 10 ns before the rising edge of spi_sclk
scan shift         inputs valid from 10 ns before to 4 ns after the rising
                   edge of clk, outputs strobed 10 ns before the next edge
=================  ==========================================================

rst_n and xoff are synchronized inside and have no timing relation to any
clock. The transmit outputs can be sampled at the falling edge of tx_clk.

2 Receive port
==============

A hit arrives as three beats, each sampled on a rising edge of rx_clk with
rx_valid at 1. Cycles with rx_valid at 0 are ignored and may come between
beats. The beats are laid out as below.

=====  ========  ===========================================================
Beat   rx_first  rx_data
=====  ========  ===========================================================
0      1         [8:0] wire, [9] reserved, [15:10] time over threshold
1      0         [13:0] tick, [15:14] reserved
2      0         [11:0] charge, [15:12] reserved
=====  ========  ===========================================================

Reserved bits are ignored. A hit is complete at its beat 2, and is then
written into the 16-entry input FIFO. It is written at the next rising edge
of rx_clk, which may stop between hits once that edge has passed. The
receive side treats malformed and surplus input as follows.

* A beat with rx_first at 1 always starts a new hit. A hit in progress is
  then discarded and counted as one drop.
* A beat with rx_first at 0 outside a hit is ignored and not counted.
* A complete hit whose wire is 384 or more is dropped and counted.
* A complete hit that finds the FIFO full is dropped and counted. The write
  side sees a freed entry up to three rx_clk cycles after the pop that frees
  it, so a hit completed in that time may still be dropped.
* Beats are ignored and not counted while the receive side is in reset.

Hits must be time-sorted. A tick lower than that of the previous hit is read
as a wrap of the 14-bit tick (Mobara-CLS Specification, section 6.2). The bus
can deliver one hit per three rx_clk cycles, 33.3 million hits per second,
and the clusterer serves one hit per five core cycles plus four per
promotion.

While enable is 1, a hit whose tick wraps waits at the head of the FIFO
until the scrubbers have cleared the window of hits made stale by the
previous wrap (Mobara-CLS Specification, section 7.6). In a real-time
stream the wraps are hundreds of thousands of core cycles apart and no hit
waits. A hold can act only where the tick falls again within two scrub
passes (about 2,600 core cycles) of its last fall, as in a replayed or
corrupted stream. No hit is then taken for up to about 2,600 core cycles,
the FIFO fills, and the hits that find it full are dropped and counted in
HITS_DROPPED as at any other time. No register flags a hold. Apart from the
hits it causes to be dropped, a hold changes no record.

3 Transmit port
===============

Each closed cluster that passes the energy cut leaves as a 64-bit record. Its
fields are given below and computed as Mobara-CLS Specification, section 8
gives.

=======  ==================================================================
Bits     Field
=======  ==================================================================
63:48    energy, the sum of the charges, saturating at 65,535
47:40    hit count, saturating at 255
39:31    lowest wire
30:22    highest wire
21:8     first tick, the low 14 bits of the earliest extended tick
7:0      span, the last minus the first extended tick, saturating at 255
=======  ==================================================================

A record is sent as eight bytes on eight consecutive tx_clk cycles, bits
63:56 first and bits 7:0 last. tx_valid is 1 for the eight bytes and
tx_first is 1 on the first. Records may follow back to back. Between records
tx_valid and tx_first are 0 and tx_data is 0. The outputs change only at
rising edges of tx_clk, which toggles every core cycle while the pipeline is
out of reset and stays low while it is in reset.

xoff is synchronized and sampled at record boundaries only. A record that has
started is always completed. While xoff is high no record starts, and after
xoff rises at most one more record can start, within four core cycles of the
rise. Records wait in the record FIFO while xoff is high, and a closing
cluster waits for room in the FIFO, so no record is lost. Hits are still
taken at the rate of section 2 meanwhile. If xoff stays high until waiting
clusters hold every cluster slot, a hit that needs a new cluster is counted
in TABLE_FULL (Mobara-CLS Specification, section 8.2).

4 Alarm
=======

alarm is driven from a register in the clk domain. It is 1 while the number
of recent records reaches the burst threshold, as Mobara-CLS Specification,
section 9 defines, and it is 0 while the burst threshold is 0 and while the
pipeline is in reset.

5 SPI frames
============

The SPI slave works in mode 0. spi_sclk is low between frames, spi_mosi is
sampled on rising edges and spi_miso changes on falling edges. Every field is
sent most significant bit first. A frame starts when spi_cs_n falls, and
spi_cs_n must stay high for at least 100 ns between frames. The write frame
has 40 rising edges, laid out below.

==========  ===========  =================================
Edge        spi_mosi     spi_miso
==========  ===========  =================================
1           0 (write)    0
2 to 8      address      0
9 to 40     data         0
==========  ===========  =================================

The read frame has 48 rising edges, laid out below.

==========  ===========  =================================
Edge        spi_mosi     spi_miso
==========  ===========  =================================
1           1 (read)     0
2 to 8      address      0
9 to 16     ignored      0 (turnaround)
17 to 48    ignored      data, each bit driven on the
                         falling edge before its edge
==========  ===========  =================================

A write takes effect in the clk domain within 10 clk cycles of its edge 40,
even when spi_cs_n rises right after that edge. A read returns the register
as it was at the clk edge at which its request was taken, no later than 10
clk cycles after edge 8. A frame that ends before its last edge has no
effect. Edges after the last one of a frame are ignored until spi_cs_n
rises. spi_miso is 0 outside the data phase of a read.

6 Registers
===========

Addresses are 7 bits and data 32 bits. The registers are listed below. Bits
not listed read 0 and ignore writes, and so do unmapped addresses. RW-L marks
a register that is written only while CONTROL.enable is 0, W1C a flag cleared
by writing 1, and R/WC a counter that any write clears.

=====  ===============  =======  ===========  ================================================
Addr   Name             Access   Reset        Fields
=====  ===============  =======  ===========  ================================================
0x00   ID               R        0x4D430001   [31:0] chip identifier
0x01   CONTROL          RW       0x00000000   [0] enable, [1] pipe_reset, [2] rx_reset
0x02   STATUS           R/W1C    0x00000008   [0] config_refused (W1C), [1] bist_refused
                                              (W1C), [2] sweep_busy (R), [3] fifo_empty (R)
0x03   CHANNEL_RADIUS   RW-L     0x00000001   [1:0] wires, 3 is stored as 2
0x04   TIME_RADIUS      RW-L     0x00000010   [7:0] ticks
0x05   CORE_THRESHOLD   RW-L     0x00000003   [3:0] neighbors, 0 acts as 1
0x06   ENERGY_CUT       RW       0x00000000   [15:0] minimum energy of a record
0x07   BURST_WINDOW     RW       0x00000400   [15:0] ticks
0x08   BURST_THRESHOLD  RW       0x00000000   [4:0] records, 0 turns the alarm off, values
                                              over 16 act as 16
0x09   IDLE_PERIOD      RW       0x00000000   [23:0] core cycles, 0 turns the timer off
0x0A   BIST_CONTROL     RW       0x00000000   [0] start (W, reads 0), [8] busy (R), [9] done
                                              (R, cleared by start)
0x0B   BIST_RESULT      R        0x00000000   [5:0] window bank of slice 0 to 5 failed,
                                              [11:6] state bank of slice 0 to 5 failed
0x10   HITS_ACCEPTED    R/WC     0x00000000   [31:0] count
0x11   HITS_DROPPED     R/WC     0x00000000   [31:0] count
0x12   PROMOTIONS       R/WC     0x00000000   [31:0] count
0x13   TABLE_FULL       R/WC     0x00000000   [31:0] count
0x14   RECORDS_SENT     R/WC     0x00000000   [31:0] count
0x15   BUSY_CYCLES      R/WC     0x00000000   [31:0] count
=====  ===============  =======  ===========  ================================================

A write to an RW-L register while enable is 1 is ignored and sets
STATUS.config_refused. The flags of STATUS are sticky. CONTROL.pipe_reset and CONTROL.rx_reset hold their domain in reset
while they are 1. STATUS.fifo_empty is the input FIFO's read-side empty flag.
STATUS.sweep_busy is 1 from the request of a sweep (enable rising, the
release of CONTROL.pipe_reset while enable is 1, or an idle-timer fire) until
the sweep ends, also while it waits for the closes of a disable.
When the idle timer fires, the window is cleared by a sweep before the next
hit is taken. A hit held at the head of the FIFO for a
wrap (section 2) disarms the idle timer until it is taken, so the timer
cannot fire during the hold.

A write of 1 to BIST_CONTROL.start while enable is 0 and no test is running
starts the memory test, which sets busy and clears done, and at the end
clears busy and sets done. BIST_RESULT is valid while done is 1.

The counters are 32 bits wide and wrap. They count the events listed below.

===============  ==========================================================
Counter          Counts
===============  ==========================================================
HITS_ACCEPTED    hits taken from the input FIFO while enabled
HITS_DROPPED     receive-side drops, hits that found the FIFO full (also
                 during a hold at a wrap), and hits taken and discarded while
                 disabled
PROMOTIONS       promoted hits
TABLE_FULL       probes that needed a new cluster slot and found none
RECORDS_SENT     records whose last byte has been sent
BUSY_CYCLES      core cycles in which a probe slot is active
===============  ==========================================================

7 Resets at the ports
=====================

Each reset can be applied alone during traffic. What is seen at the ports is
given below. The configuration and the counters are kept through
CONTROL.pipe_reset and CONTROL.rx_reset.

==============  ==================================================================
Reset           Outcome
==============  ==================================================================
rst_n low       Every output goes to 0 (tx_clk low), beats and frames are
                ignored, and the registers and counters return to their reset
                values. A frame cut by rst_n has no effect, and spi_cs_n must
                rise before the next edge.
pipe_reset 1    Beats are ignored. Hits in the FIFO and in flight, open clusters
                and queued records are lost, and none of them is counted. A
                record being sent is cut off, tx_valid falls and tx_clk stops
                low. alarm falls. The epoch and last tick are cleared.
rx_reset 1      Beats are ignored, and a partial hit and the hits in the FIFO
                are lost without being counted. Clustering, closing, the
                transmit port and the alarm go on, and the epoch and last tick
                are kept.
spi_cs_n high   The frame in progress ends with no effect, unless it is a write
                whose edge 40 has passed, which takes effect.
==============  ==================================================================

No port accepts a transfer while the logic behind it is in reset. The first
access after each reset is served as follows.

* After rst_n rises, a frame may start at once, because its first request
  reaches the clk domain eight spi_sclk periods later. The first beat is
  accepted at the third rising edge of rx_clk after rst_n rises.
* After CONTROL.pipe_reset or CONTROL.rx_reset is written to 0, the first
  beat is accepted at the third rising edge of rx_clk after the write takes
  effect. With enable at 1, hits are taken once STATUS.sweep_busy has fallen.
* After spi_cs_n falls, the frame is taken from its first rising edge of
  spi_sclk.

8 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is given
below. Where it says the order is free, verification must accept either
outcome.

================================  ===================================================
Case                              Outcome
================================  ===================================================
radius or threshold write while   ignored, STATUS.config_refused set
enable is 1
radius or threshold write after   applies at once to the probes still in flight, so
enable falls, before the          the records closed by that disable may follow
pipeline has drained              either value, and all later records the new one
ENERGY_CUT write during traffic   applies to every cluster that leaves the cluster
                                  table after the write takes effect, also to a
                                  closing cluster that waits for room in the
                                  record FIFO
BURST_WINDOW or BURST_THRESHOLD   applies from the cycle after the write takes
write during traffic              effect, to the stamps already held, so alarm
                                  follows within 12 clk cycles of edge 40
IDLE_PERIOD write during a        applies at once, and fires the timer in the next
silence                           cycle if the silence is already as long as the new
                                  period and the timer has not fired in it
a wrap within two scrub passes    the hit waits at the head of the FIFO until every
of the previous wrap              slice has scrubbed a pass since that wrap (section
                                  2), and hits that find the FIFO full are dropped
                                  and counted
idle period shorter than a hold   the timer does not fire during the hold, and
                                  counts from 0 again once the held hit is taken
enable written to 0 while a hit   the hold ends, and the hit is discarded and
is held at a wrap                 counted as dropped once the work in flight has
                                  finished
counter read while it counts      the value held at the clk edge at which the
                                  request was taken
counter write in a cycle with     the counter is cleared and then holds the events
events                            of that cycle
STATUS write of 1 in the cycle    the flag stays set
of a new refusal
write, then read of the same      the read returns the written value
register in the next frame
memory test start while enable    ignored, STATUS.bist_refused set
is 1
memory test start while a test    ignored
runs
enable written to 1 while a test  not allowed, the test result and the clustering
runs                              that follows are undefined until the next disable
                                  and enable
pipe_reset during a test          the test result is invalid and the test must be
                                  run again
enable written to 1 before the    the sweep starts after the closes, and no hit is
closes of a disable end           taken before the sweep ends
xoff rising mid-record            the record completes
spi_cs_n rising right after the   the write takes effect within 10 clk cycles of
last bit of a write               edge 40
FIFO full and a new hit complete  the hit is dropped and counted
together
hits arriving during the sweep    they wait in the FIFO, and those that find it full
                                  are dropped and counted
a closing cluster and a full      the cluster waits for room, hits are still taken,
record FIFO                       and no record is lost
several clusters closing at the   the order of their records is free
same close time
clustering cases of Mobara-CLS    free, as listed there
Specification, section 6.5
================================  ===================================================
