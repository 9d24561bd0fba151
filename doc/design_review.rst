========================
Mobara-CLS Design Review
========================

The plan, Mobara-CLS Architecture, was reviewed against Mobara-CLS
Requirements and the specification's limits before design work. Findings 1
to 14 come from that review. Findings 15 to 20 come from a second review of
the same plan, which worked its cases through by reading and ran nothing.
Findings 22 to 24 came later, from the project's own checks of the routed
chip against the specification. Findings 25 to 29 come from a review of the
scan capture plan against the released constraints, RTL and sign-off
configurations, and finding 30 from the capture simulation that followed.
Findings 31 to 35 come from a review of the ECO plan of release 1.2, the
scrub guarantee, read against the released RTL, specification and sign-off
configurations. It confirmed the plan's alias case, in which three steps of
the epoch between two visits of a word make a stale hit live again.
Findings 36 to 40 come from a review of the power recovery plan of
release 1.3, read against the released RTL, flow scripts, bench and sign-off
documentation. It found every listed bank's enable to come from registered
terms with several nanoseconds of setup slack. Findings 41 to 47 came from
the project's own checks and sign-off runs of release 1.3. Findings 48 to
53 came from runs of release 1.3's RTL at the chip's ports, a simulation of
the receive side with delays on its reset, and a reading of the slice's
constraints against the interface, and were mended in release 1.4. Finding
54 came from release 1.4's first sign-off run. Finding 55 came from runs of
release 1.4's RTL at the chip's ports and was mended in release 1.5, and
finding 56 from the own checks of release 1.5's first layout. Finding 57
came from a check of release 1.5's layout against the kit's recommended
rule TM2.bR, and finding 58 from the sign-off and own checks of release
1.6's first layout; both were mended in release 1.6.

Each finding below is a short table of the failing case, its severity, the
fix or the reason for none, and the test or run that covers it. Where the
implementation differs from the plan's fix, the fix says so, and Mobara-CLS
Specification gives the design as built. The tables say which test covers
which case and record no result.

1 Probe after a rescan misses the rescan's decision
===================================================

==========  ==================================================================
Case        With threshold 2, a track on wires 10 to 13 at ticks 100 to 103
            promotes hits in two successive probes. The second rescan reads
            word 0 before the first one's decision exists, opens a second
            cluster and adds one charge twice.
Severity    high
Fix         The next probe's word 0 lane stage falls in the rescan's decision
            cycle, and the slice merges the combinational decision into the
            forwarded word, so the spine sees corrected lanes. The plan
            corrected word 0 in the spine one stage later, and the
            implementation does it in the slice (Mobara-CLS Specification,
            section 7.3). Rescans stay at four cycles.
Covered by  ``bench run test=review`` (the track, one record with exact
            energy), ``bench run test=clusters`` (back-to-back rescans against
            the model)
==========  ==================================================================

2 A cluster closes while a rescan or merge that joins it is pending
===================================================================

==========  ==================================================================
Case        With time radius 255, a border hit between two clusters is
            promoted, but the next new hit, issued before its rescan, closes
            one of the clusters. The rescan then merges into a freed slot and
            two records leave in place of one.
Severity    high
Fix         Closing uses the close time, the tick of the newest new hit whose
            rescans have all run and whose table updates are applied.
Covered by  ``bench run test=review`` (the bridge case, one record)
==========  ==================================================================

3 Radius or threshold changed while hits flow
=============================================

==========  ==================================================================
Case        A time radius raised during traffic lets a core probe reach a
            stale core hit whose slot has since been reused, and the probe
            merges it into an unrelated cluster.
Severity    high
Fix         The radii and the threshold are written only while the clusterer
            is disabled. A write while enabled is ignored and sets
            STATUS.config_refused.
Covered by  ``bench run test=config`` (a radius write during traffic, ignored
            and flagged)
==========  ==================================================================

4 Rescan queue overflow
=======================

==========  ==================================================================
Case        In a shower with threshold 3, probe N promotes 20 hits and probe
            N+1, already issued, promotes 16 more. A queue of one entry per
            promoted hit shallower than 80 loses promotions without a count,
            and clusters split.
Severity    high
Fix         One entry per promoting probe, holding a 40-bit mask of promoted
            positions. The plan stalled new hits while fewer than two entries
            were free. The implementation has two entries and issues a new
            hit only when one is neither allocated nor reserved, each new
            hit in flight reserving one until its edge 7, and no entry is
            waiting for its rescans (Mobara-CLS Specification, section 7.5).
Covered by  ``bench run test=review`` (the shower, promotion counter and
            records against the model), ``bench run test=workload``
==========  ==================================================================

5 First SPI frame after reset loses bits
========================================

==========  ==================================================================
Case        A reset synchronizer clocked by spi_sclk releases only on the first
            edges of the next frame, because spi_sclk toggles only inside
            frames. The read flag and the top address bit are lost and a write
            lands at the wrong register.
Severity    high
Fix         The frame logic is reset asynchronously while spi_cs_n is high or
            rst_n is low, and released while spi_sclk is idle.
Covered by  ``bench run test=resets`` (a frame in the first cycle after each
            reset), ``bench run test=spi`` (frames cut by spi_cs_n and by
            rst_n)
==========  ==================================================================

6 Epoch kept on the receive side, and silences over a tick wrap
===============================================================

==========  ==================================================================
Case        RX_RESET cleared an epoch kept on the receive side, so the next
            hits were extended far from their true neighbors and the scrubber
            emptied the window. A silence of a whole tick wrap also went
            unseen, so a new hit matched stored hits a wrap older.
Severity    high
Fix         The tick is extended on the FIFO read side in the clk domain and
            kept through RX_RESET. An idle timer in core cycles closes every
            cluster and advances the epoch by two.
Covered by  ``bench run test=resets`` (RX_RESET in mid-traffic),
            ``bench run test=idle`` (a silence longer than the idle period)
==========  ==================================================================

7 Slice outputs lack the border hits' charge and tick
=====================================================

==========  ==================================================================
Case        A core probe labels unlabeled neighbors as border hits, but their
            charges and ticks stay in the slice, so the cluster's energy and
            extents are wrong.
Severity    medium
Fix         Each lane also returns its hit's charge and extended tick
            (lane_charge, lane_tick).
Covered by  ``bench run test=clusters`` (records with border hits, energy and
            extents against the model)
==========  ==================================================================

8 SPI read data cannot come back through a synchronizer in time
===============================================================

==========  ==================================================================
Case        In mode 0 at 10 MHz the first data bit is due 50 ns after the last
            address bit, while the request crossing, the register read and the
            return crossing take 130 to 180 ns, so the first bits of every
            read are wrong.
Severity    medium
Fix         A read frame has eight turnaround bits, and the data returns as a
            qualified crossing behind a synchronized acknowledge.
Covered by  ``bench run test=spi`` (back-to-back reads, a counter read while
            it counts)
==========  ==================================================================

9 Die cannot hold the core, and utilization misses 53%
======================================================

==========  ==================================================================
Case        With 180 um pads standing 140 um inside the die, the plan's
            2.55 mm die leaves 1.91 mm for a 1.98 mm core, and that core gives
            49.4% utilization with 0.8 mm2 of cells.
Severity    high
Fix         Utilization is defined as every standard cell of both levels and
            the macros over the chip core. The core is sized for 53% from the
            cell area of the placed design, and the die is the core plus the
            ring band and 320 um on each side: a 2.016 mm core and a
            2.717 mm die (Mobara-CLS Specification, section 12.3).
Covered by  ``scripts/check_floorplan.py`` (utilization, keep-out, die and
            core), the first chip placement run, and the routed chip
            (``make check-routed-floorplan``, chip run 10)
==========  ==================================================================

10 The spine is too narrow for the cluster table
================================================

==========  ==================================================================
Case        A 260 by 1170 um spine holds 0.304 mm2, while the table's flops,
            the lane result registers, the merge multiplexers and the label
            lookups take about 0.215 mm2 before the scheduler, tree and repair,
            about 85% against a placement density of 65%.
Severity    medium
Fix         The spine takes the width left between the slice columns, the
            table sits at its middle, and the table extends into the band
            above where the density would pass 65%. With the receive and
            transmit channels and the 0.8 mm2 estimate the spine is about
            272 um wide, not the plan's 300 um, so the extension is expected.
Covered by  the first chip placement run (density and congestion maps)
==========  ==================================================================

11 Transmitter away from its pads breaks the 1.2 ns window
==========================================================

==========  ==================================================================
Case        The twelve east signal pads span at least 960 um, and transmit
            registers in the southeast corner reach the upper ones through
            600 to 900 um of buffered wire, which adds 0.3 to 0.5 ns to a
            budget of about 1.0 ns.
Severity    medium
Fix         The transmit pads are grouped at the south end of the east side
            with tx_clk in the middle, and the divider and each output register
            sit beside their own pads with balanced clock leaves.
Covered by  the board-timing report (``make check-board-timing``), with
            the transmit window at the pins, chip run 10 (finding 24)
==========  ==================================================================

12 Scrubber writes race the probes' writes
==========================================

==========  ==================================================================
Case        With new hits back to back, the scrubber reads a word and writes
            it back several cycles later. A probe's write to that word in
            between is lost, and a probe that read the word earlier writes
            back the cleared valid bit.
Severity    medium
Fix         A scrub write is dropped and the word tried again when a probe
            command or a pending buffered write of the slice has touched the
            word's index since the scrub read.
Covered by  ``bench run test=scrub`` (stale hits aging out under traffic to
            the same wires)
==========  ==================================================================

13 TopMetal2 straps across the keep-out
=======================================

==========  ==================================================================
Case        Straps across the whole core cross the northeast square, which
            must hold no power stripe.
Severity    minor
Fix         The straps stop at the keep-out.
Covered by  ``scripts/check_floorplan.py`` (no shape in the keep-out), on
            the placed and on the routed chip (chip run 10)
==========  ==================================================================

14 Locked cell ceilings are twice the estimates
===============================================

==========  ==================================================================
Case        The locked cell figures are 30,000 for the chip and 5,000 for the
            slice, so the size bar of 1.5 times passes up to 45,000 and 7,500.
Severity    medium
Fix         None. The locked figure is a ceiling, set at twice each level's
            estimate because synthesis settings alone move the count by half.
            The size target of about 30,000 cells in all is measured by the
            project's own count at each synthesis and reported in the README.
Covered by  the cell count of each synthesis
==========  ==================================================================

15 A promoted hit is overwritten before its rescan
==================================================

==========  ==================================================================
Case        With time radius 100 and threshold 10, a new hit on a full ring
            promotes the oldest hit of its wire and replaces it in the same
            probe. The queued rescan then reads the new hit in place of the
            promoted one, treats it as core and loses three hits from the
            record.
Severity    high
Fix         A new hit replaces the oldest hit of its wire before it is
            compared, so the replaced hit leaves the window first and is
            neither counted nor promoted. When the following new hit replaces
            a hit promoted by an earlier probe, the rescan entry keeps a copy
            of the replaced hit and the rescan runs from it. The plan compared
            the replaced hit with the new one (Mobara-CLS Specification,
            sections 6.2 and 7.5).
Covered by  ``bench run test=review`` (the full ring on wire 50 and a
            replacement by the following new hit, records against the model)
==========  ==================================================================

16 The rescan queue lacks the promoted hit's tick
=================================================

==========  ==================================================================
Case        An entry held only the promoting probe's tick, but a rescan must
            compare against the promoted hit's own tick, which could be read
            from word 3 only after the lanes of words 0 to 2 had run.
Severity    high
Fix         The entry holds an 8-bit tick offset from the promoting hit for
            each of its 40 positions, taken from the lanes. Since hits are
            time-sorted, a promoted hit is at most 255 ticks older.
Covered by  ``bench run test=review`` (a hit in ring slot 7 promoted by a
            probe 200 ticks later), ``bench run test=clusters``
==========  ==================================================================

17 Closed clusters have no outcome when the record FIFO is full
===============================================================

==========  ==================================================================
Case        The idle timer closes 24 passing clusters at once, and the
            eight-record FIFO is full long before they are all written. The
            plan freed a closing root at once, so the rest were lost with no
            count.
Severity    high
Fix         A closing root takes no further joins, is not compared again, and
            keeps its slot and aliases until its record enters the FIFO. This
            is added to the plan (Mobara-CLS Specification, section 8.2).
Covered by  ``bench run test=idle`` (24 clusters closed by the idle timer
            with xoff held, all 24 records sent)
==========  ==================================================================

18 Merged aliases fill the cluster table while one cluster is open
==================================================================

==========  ==================================================================
Case        Over a long track, 15 short branches merge into one root and their
            aliases, freed only when the root closes, fill the 16 slots. A
            separate cluster then finds no slot and is lost while only one
            cluster is open.
Severity    high
Fix         Each slot keeps its own last tick, and an alias is freed by itself
            once the close time passes that tick by more than twice the time
            radius. Labels take the lowest raw slot number, not the root. The
            plan chose labels by root and freed aliases only with their root.
Covered by  ``bench run test=review`` (23 merging branches, then a cluster
            200 wires away)
==========  ==================================================================

19 Changing the time radius while disabled exposes old labels
=============================================================

==========  ==================================================================
Case        Software disables the clusterer, raises the time radius and
            enables it again. Stale labeled core hits stay in the window, and
            a later probe joins them to the cluster that has reused their slot
            280 wires away.
Severity    medium
Fix         Disable lets pending work finish and closes every cluster. Enable
            sweeps every state word before the first hit is taken. This is
            added to the plan (Mobara-CLS Specification, section 8.3).
Covered by  ``bench run test=config`` (disable, radius change and enable
            during traffic)
==========  ==================================================================

20 Raising spi_cs_n can erase a register write
==============================================

==========  ==================================================================
Case        spi_cs_n may rise 10 ns after the last sampling edge of a write,
            and clears the frame logic before the clk domain has taken the
            request, so the write is lost or loads cleared data.
Severity    high
Fix         The completed write's address, data and request toggle are held
            in registers reset by rst_n only, and the write takes effect
            within 10 clk cycles of its last edge. The plan reset them with
            the frame logic.
Covered by  ``bench run test=spi`` (spi_cs_n rising 10 ns after the last edge
            at several phases of clk)
==========  ==================================================================

21 Plan and requirements
========================

The plan and the requirements disagree on the size of the core, and the
requirements stand. The plan's estimate of a core of about 1.95 mm for
0.9 mm2 of cells does not match its own area table of 0.8 mm2, and neither
figure is a measurement. The requirement of 53% utilization on a square die
stands, so the core is derived from the cell area of the first synthesis,
and the plan's figures serve only as the estimate until then. The narrower
spine of finding 10 follows from the same derivation.

22 Pad order differs from the pin table
=======================================

==========  ==================================================================
Case        The pad ring script placed the west and east pads in an order of
            its own: 24 of the 72 places differed from the pin table of
            Mobara-CLS Specification, section 2, although every pad stood on
            its specified side.
Severity    high
Fix         The pad ring places every side in the table's order. The pad
            list is generated from the routed chip and rebuilt by the chip's
            sign-off configuration, so that it cannot drift from the layout.
Covered by  ``make check-pad-list`` (pad list against the pin table, with a
            fault target that exchanges two pads), chip run 10
==========  ==================================================================

23 No lockup latch at the slice boundaries
==========================================

==========  ==================================================================
Case        The stitch put a lockup latch only between clock domains. A
            chain entering or leaving a slice passes between the top's clock
            tree and the slice's own, which the specification's scan section
            names as a place for a latch.
Severity    medium
Fix         The stitch adds a latch at every entry to and exit from a slice
            that follows or precedes a flip-flop: 13 latches in all.
Covered by  the sign-off structure check (latches listed), the scan flush of
            the routed chip (``make check-scan-chip``) and the shift mode's
            timing, chip run 10
==========  ==================================================================

24 Transmit window hangs on the cells in front of a pad
=======================================================

==========  ==================================================================
Case        A transmit pad's delay into 10 pF follows the slew at its input.
            Where repair left only the register's delay cell on the pad pin,
            the data came 0.32 ns later and the window missed by 0.056 ns at
            the slow corner (chip run 9).
Severity    medium
Fix         Every transmit pad, tx_clk's included, has a buffer of its own
            (sg13g2_buf_8) beside its register, and the data registers' delay
            cells are the shorter sg13g2_dlygate4sd2_1.
Covered by  the sign-off output timing and ``make check-board-timing``,
            chip run 10
==========  ==================================================================

25 The falling-edge spi_miso register samples inside the tester's window
=========================================================================

==========  ==================================================================
Case        In test mode ``u_core.u_spi.spi_miso`` is clocked on the fall of
            clk, 20 ns into the cycle, while the tester may move scan_en and
            rst_n from 4 to 30 ns after the rise. At the last shift and at
            the capture cycle it takes its scan input, its data or a racing
            clear, by tester timing, and its bit is unloaded. The shift
            mode's false path rests on shifting undoing the value, which
            does not hold in capture. Its load also equals its predecessor's.
Severity    high
Fix         No RTL change. The register's bit is unknown (X) in every
            capture pattern: its load, its unload and the spi_miso pin. The
            capture mode keeps a false path from rst_n, spi_cs_n and scan_en
            to the falling edge, whose reason holds there: the capture test
            checks on the routed netlist that the register's output reaches
            only the spi_miso pad and its chain successor's scan input, so
            an unknown value changes no other captured bit. The capture of
            its data path is therefore not tested by scan.
Covered by  the capture mode's timing (``make check-capture-timing``) and
            the capture simulation (``make check-scan-capture``, its mask
            list and the fanout check)
==========  ==================================================================

26 The change of scan_en is never timed
=======================================

==========  ==================================================================
Case        Every mode held scan_en by case analysis and the flow cut it, so
            the change from shift to capture and back, which reaches about
            9,000 scan flip-flops in seven trees, was held to the tester's
            budget nowhere.
Severity    high
Fix         The capture mode leaves scan_en free and times it against clk
            with the tester's window at the chip and with its measured
            arrival at the slice. The flow bounds the path from the scan_en
            pad to 9.75 ns after its input delay, free of the clock tree,
            which is what capture leaves of the 40 ns cycle.
Covered by  the capture mode at both levels in sign-off, and
            ``make check-capture-timing`` (worst scan_en setup and hold per
            corner and level)
==========  ==================================================================

27 The registers behind the macros have no defined capture response
===================================================================

==========  ==================================================================
Case        The 576 read-data capture registers (six times 64 plus 32) take
            the macros' outputs, whose enables come from scan flip-flops, so
            every shift cycle reads and writes the macros at random and the
            captured values are unknown.
Severity    medium
Fix         Their bits are masked as X in the capture simulation and in the
            pattern files, which give their count. The hand-off README says
            so.
Covered by  the capture simulation's mask list (``make check-scan-capture``)
==========  ==================================================================

28 A reference taken from the netlist under test cannot catch a broken capture path
===================================================================================

==========  ==================================================================
Case        A reference that loads and reads the same netlist by deposit
            makes a broken copy its own reference, so only a chain fault is
            caught.
Severity    medium
Fix         The expected response comes from the unbroken routed netlist at
            zero delay, written once as the pattern file. The netlist under
            test, with its routed delays, is driven from that file.
Covered by  ``make check-scan-capture-fault``, which breaks a capture path
            and, separately, a chain's order in copies of the netlist
==========  ==================================================================

29 The slice is not driven by the tester
========================================

==========  ==================================================================
Case        The slice's pins come from spine registers, so the tester's 4 ns
            minimum input delay would hide the slice-entry hold that capture
            is meant to find. The slice reads no test_mode, and in test mode
            its rst_n arrives from the pad through the release multiplexer.
Severity    medium
Fix         The slice's capture SDC is its shift SDC with scan_en free. The
            spine-driven pins keep their functional budgets, with 0.1 ns for
            hold. scan_en and rst_n take their arrivals at the slice pins
            from the chip's flat timing in capture, widened by about 0.3 ns.
            The tester's budgets stand at the chip alone, and the reset
            pin's capture crossing is listed at the chip.
Covered by  the capture mode at both levels, ``make check-flat-timing``
            (capture mode) and ``make check-capture-timing``
==========  ==================================================================

30 rst_n falling in the capture cycle reaches registers without a reset late
============================================================================

==========  ==================================================================
Case        The capture simulation of the routed chip at the slow corner,
            with rst_n lowered 30 ns into the capture cycle, found seven
            registers of slices 1 and 5 wrong in the pattern with reset. In
            test mode rst_n clears registers directly, and through their
            outputs and the logic behind them reaches the data pins of
            registers without a reset, for example from
            ``u_core.u_slice2/lane_self[0]`` through the spine to
            ``u_core.u_slice5/lane_labeled[0]``: 11.7 ns after the fall,
            1.7 ns after the capture edge. The timer leaves paths through
            clears out, so no mode had timed it.
Severity    medium
Fix         A pattern with reset lowers rst_n in its last shift cycle, and
            rst_n does not change in the capture cycle. The clears then have
            two cycles to the data pins and one to the scan inputs behind
            cleared registers. A shorter path is out of reach, since it
            holds a full core-cycle path between slices.
Covered by  ``make check-scan-capture`` (the bench refuses a change of rst_n
            in a capture cycle, and ``check-scan-capture-fault`` shows it),
            ``make check-capture-timing`` (rst_n's fall through the clears)
==========  ==================================================================

31 A scrub pass counted in the spine holds ordinary streams
===========================================================

==========  ==================================================================
Case        A guard in the spine alone credits a pass after 1,280 quiet
            cycles. At about 5 million hits a second (one every 27 core
            cycles) no such run comes between two wraps, so the head is held
            at every second wrap for about 9.7 us, and of the 48 hits that
            arrive meanwhile about 32 are dropped. Crediting passes from the
            traffic is not sound either, because a scrubber reads a word again
            whenever a probe or buffered write touches its index, and traffic
            on one wire group can keep it on one word.
Severity    high
Fix         Each slice reports on a new registered pin, scrub_pass, that its
            scrubber has finished a whole pass begun after it took the current
            epoch. The spine holds a head that would step the epoch until all
            six slices have reported one since the previous step. The slices
            are changed by the ECO as well (Mobara-CLS Specification, sections
            7.6 and 7.8).
Covered by  ``bench run test=wraps`` (a continuous stream at the sustained
            limit across three wraps a few passes apart, with no hold, no drop
            and the records unchanged), ``bench run test=alias`` (tick
            decreases within one pass and a stored hit placed to alias)
==========  ==================================================================

32 The idle timer fires under a held head
=========================================

==========  ==================================================================
Case        The idle timer needs only its period, quiet and no take, and
            quiet has no FIFO-empty term, so a held head meets it. With an
            idle period of 1,000 cycles the timer fires during a hold, closes
            every root, steps the epoch by two and sweeps, and the held hit is
            then decoded one epoch later than the stream gives.
Severity    medium
Fix         A held head disarms the idle timer, so it neither counts nor
            fires during a hold, and the take of the held hit arms it again.
            Only the next state of the timer's armed register changes, so
            its count and fire condition keep their logic. Discards
            while enable is 0 are not held, because no probe runs then and
            the enable sweeps the window (Mobara-CLS Specification, section
            8.3).
Covered by  ``bench run test=idle_hold`` (an idle period shorter than a hold)
==========  ==================================================================

33 The start database is rebuilt over the result
================================================

==========  ==================================================================
Case        The chip's sign-off configuration names build/chip/final, which
            a start database rebuilt in place would overwrite, and a
            checkout without the repository's history cannot rebuild release
            1.1 from the release commit.
Severity    medium
Fix         Release 1.1's RTL and scripts stay unchanged in the checkout, so
            make rebuilds the release-1.1 routed databases from it, each into
            a build folder of its own, and needs no history. The ECO stages
            start from those databases and write into build/eco. Release
            1.2's RTL and bench change is the patch eco/scrub_guarantee.patch,
            which make applies to a copy in the build folder. The
            configurations signoff/mobara_slice_eco.toml and
            signoff/mobara_chip_eco.toml judge the result with the same
            limits, a ``[frozen]`` table against the start and targets of
            their own. The plan rebuilt the start from the release commit out
            of the history and changed the RTL in place. The review also
            claimed that Mobara-CLS Requirements say nothing of keeping the
            RTL unchanged and putting the change in a patch folder. That
            claim is wrong. The requirements ask for exactly this in their
            section on verification and sign-off, for a change asked for as
            an ECO.
Covered by  the release run from a clean checkout, which rebuilds both start
            databases and both ECO levels
==========  ==================================================================

34 A new flip-flop on the nearest clock leaf breaks its fanout
==============================================================

==========  ==================================================================
Case        Clock leaves are built with eight sinks and split above that for
            the kit's fanout limit. A new flip-flop on the nearest leaf makes
            a ninth sink, which fails fanout and slew and moves the arrival of
            that leaf's registers, where hold has +0.099 ns. The
            ``[frozen]`` clock tree check counts any added flip-flop.
Severity    medium
Fix         The new flip-flops hang on a new leaf buffer from the parent net
            of the nearest leaf, which drives them alone. The buffer and the
            flip-flops are listed under the ``[frozen]`` table's ``except``
            with a reason, and their arrival is reported against that leaf's.
Covered by  the ECO run's clock report, and sign-off of both ECO
            configurations
==========  ==================================================================

35 A hold term in the issue logic lands on the tightest command path
====================================================================

==========  ==================================================================
Case        A hold term in issue_new changes the cones of cmd_valid and
            cmd_issue into all six slices, which arrive at 2.66 ns against
            their 3.0 ns budget, and of every register that take feeds. With
            the start cells locked that margin cannot be counted on, and the
            patch grows.
Severity    medium
Fix         The hold enters only the next state of the head decode's valid
            register, so issue, take, discard and the command pins keep their
            logic. The idle timer's term of finding 32 enters only the next
            state of its armed register, so the close, sweep and epoch logic
            keep theirs too.
Covered by  the ECO's cells_added and nets_rerouted figures, and flat timing
            at the slice pins (``make check-flat-timing``)
==========  ==================================================================

36 The power target is judged on a run that is half idle
========================================================

==========  ==================================================================
Case        With no power window, sign-off averages the whole workload run,
            of which about 17,000 of 31,000 cycles carry no hit (sweep,
            warm-up, drains and counter reads). Gating removes mostly the
            power of idle cycles, so a design that saves 40% idle and 10% busy
            passes a 20% target on that run while the power at the sustained
            rate falls by a tenth. The static IR analysis is loaded with the
            same average.
Severity    high
Fix         A ``[power]`` window (76,744 to 242,423 ns) on the steady stream
            of 2,400 hits and the counter reads beside it, fixed from the
            bench's run. Release 1.2 was measured again with that window on
            its own layouts, and the 20% is judged against that, with the
            whole run reported beside it. IR drop follows the window's power.
Covered by  the power runs of both releases with the same window
            (runs/power_baseline.rst and the release 1.3 runs)
==========  ==================================================================

37 The scan stitcher breaks on a clock gate
===========================================

==========  ==================================================================
Case        The stitcher took every instance with SCE on the scan-enable net
            as a chain element. The gate cell has SCE but no SCD or Q, so the
            place stage stopped. With the test enable on test_mode, the clock
            root followed inverters only, so every gated bank would have been
            a clock domain of its own, with about a hundred lockup latches
            against 13.
Severity    high
Fix         Only scan flip-flops are chain elements, and the clock root is
            traced through a gate from its output to its clock input, so a
            gated bank stays in its tree's domain. The test enable is scan_en,
            so capture tests the enable logic. Shift hold at chain links across
            a gate boundary is repaired by the flow and reported.
Covered by  scan flush and capture simulation of both routed levels, the
            lockup latch count (12) and chain lengths in the chip's placement
            log, and the slice's structure check
==========  ==================================================================

38 Several banks in the plan do not load as it assumes
======================================================

==========  ==================================================================
Case        Each new hit writes one of the rescan queue's two entries, so a
            gate per entry is open half the time. The counters have no load
            enable and the busy counter steps on nearly every busy cycle. The
            slice's lane registers load on four cycles of every probe, and its
            memory test block samples every cycle: gated by bist_en it would
            miss the edge on which bist_en falls. The table has 16 slots, not
            24, and a merge rewrites the parent of every alias, so a slot has
            more than one load condition.
Severity    high
Fix         The rescan queue is gated per fill word, a table slot is three
            banks (sums, last tick, parent), the lanes and the slice memory
            test block stay ungated, and the banks were chosen from their
            measured duty in the window (``make power-duty``). The counters,
            the configuration registers and the memory test controller were
            gated first and then returned to the free clock: their gates had
            to open in reset for two-state simulation, which the proof reads
            as a load on the edge on which the reset ends. The busy counter
            was never gated.
Covered by  ``make check-gating-equiv`` (each gate as a load enable, every
            register as in release 1.2, at both levels) and its fault target
            with one gate's enable a cycle late, and the locked bench
==========  ==================================================================

39 Folding the patch breaks continuous integration
==================================================

==========  ==================================================================
Case        The CI function target, sign-off and hand-off went through the
            target that applied the ECO patch to a copy of the head. Once the
            patch is in ``rtl/``, the patch refuses it and the first landing
            fails.
Severity    medium
Fix         The commit that folds the patch points those targets at the main
            configurations and takes the ECO folder and configurations out of
            the head. Release 1.2 is built from its own commit.
Covered by  CI on the folding commit and after it
==========  ==================================================================

40 Clock gate drive, the receive clock tree and the transmit registers
======================================================================

==========  ==================================================================
Case        The gate cell has one drive strength and reaches the 150 ps clock
            slew bar at about 35 fF, about eight flip-flops. The input FIFO's
            write side is on the rx_clk local tree, built first and held. A
            gate on the transmit output registers and divider would take most
            of their 0.336 ns window margin.
Severity    medium
Fix         Each gate drives one buffered subtree to its bank, built and
            balanced before the tree above it. The rx_clk tree is built
            through its gates. The transmit registers, the divider and the
            receive capture registers stay ungated, and the scrubber's macro
            reads keep their rate.
Covered by  clock slew and skew at sign-off, the per-gate clock report of the
            layout, and the board timing check
==========  ==================================================================

41 The router's antenna check passes a fault at a slice pin
===========================================================

==========  ==================================================================
Case        The chip's routed net to u_core.u_slice4 cmd_tick[11] joined
            the pin to a 258 um Metal4 riser, and the diode beside the pin
            through Metal5 alone. The router's check reported the net at
            Metal5 only and passed it. Sign-off's check gave a Metal4 ratio
            of 287 against 200.
Severity    high
Fix         Before the rows are filled, the flow writes the routed DEF, runs
            OpenROAD's antenna check on it, and gives each input that breaks
            a rule a buffer beside the net's nearest diode, then routes the
            changed nets again, up to three rounds. A second route of the
            same net alone had repeated its wires.
Covered by  sign-off antenna check of the chip, and the stage's log line for
            each round
==========  ==================================================================

42 A cluster closes early across a long tick gap
================================================

==========  ==================================================================
Case        The cluster table judges a root closable by the sign of a
            16-bit tick difference. A root whose last tick lies 32,769 ticks
            or more past the close limit is taken as closable. The close
            time trails the newest hit by up to four hits and stops while
            the record FIFO is full, so a sparse stream with large tick
            steps under xoff can close a live cluster before its last hit
            joins, which then leaves a second record. Found by the bench of
            surviving mutant 29.
Severity    medium
Fix         Release 1.4 compares the last tick with the close limit by
            their ages behind the newest hit taken, and a limit 65,536 or
            more ticks behind that hit closes nothing (finding 51 has the
            same cause).
Covered by  make check-early-close, and bench run epoch (its late pair)
==========  ==================================================================

43 The kit's later Liberty leaves no margin on the longest paths
================================================================

==========  ==================================================================
Case        Flat timing with the kit's later cell Liberty, which times the
            longest paths about 3% slower than the layout platform's copy,
            missed by 0.023 ns on the slice's probe stage to write buffer
            path, where a nand2_1 drove 0.112 pF at 0.71 ns of slew. After
            the slice was mended, a spine path between two slices and the
            tick scheduler's head index missed by up to 0.094 ns.
Severity    medium
Fix         Both levels repair slews to within a fifth of the cells' limit
            (SLEW_MARGIN 80), the slice's setup with 0.4 ns in hand and the
            chip's with 0.3 ns. Each level's layout is built at a pinned
            thread count, since the results follow it.
Covered by  make check-flat-timing-kit and make check-flat-timing
==========  ==================================================================

44 The forwarded clock passes through shared inverters
======================================================

==========  ==================================================================
Case        After the slice's new views the chip's synthesis reached the
            tx_clk pad through a buffer and two inverters that the
            divider's feedback shares. They put 0.77 ns into the forwarded
            clock, and the transmit data left their hold window by 0.339 ns
            at the slow corner.
Severity    high
Fix         The tx_clk pad's driver takes the divider register's output
            directly where the cells between invert an even number of
            times, which the flow reports.
Covered by  output hold at sign-off, and make check-board-timing
==========  ==================================================================

45 A planted capture fault lies behind a closed clock gate
==========================================================

==========  ==================================================================
Case        The capture fault target inverted the data pin of an input
            FIFO entry, whose clock gate stays closed in capture, so the
            capture simulation passed on the faulty netlist.
Severity    low
Fix         The fault goes on the first flip-flop from a third along the
            chain whose clock comes through buffers and inverters alone.
Covered by  make check-scan-capture-fault
==========  ==================================================================

46 The cluster table reads module variables inside a function
=============================================================

==========  ==================================================================
Case        root_of reads state and parent inside a function called from
            continuous assignments. The netlist follows a change of either
            at once, while an event-driven RTL simulation updates the
            result only when the argument changes, and an index beyond the
            16 slots reads x there. Reported by an equivalence proof of the
            RTL against the synthesized netlist.
Severity    medium
Fix         None yet. The bench passes on the RTL, the synthesized and
            the routed netlists, and the sign-off rtl check proves the
            routed netlist equal to the RTL as synthesis reads it. The
            function must take both as arguments in a later release.
Covered by  the bench on the netlists (sign-off gatesim) and the sign-off rtl check
==========  ==================================================================

47 The scan outputs toggle in function mode
===========================================

==========  ==================================================================
Case        Each scan output pad follows the last flip-flop of its chain in
            function mode. In release 1.3's layout two chains end on
            registers that toggle in the workload, and their pads draw
            2.5 mW of the window's 73.717 mW (1.9 mW more than at run
            gating_1, whose chains ended elsewhere).
Severity    low
Fix         None yet, since the power goal is met with it. The scan
            outputs must be held low outside shift, by scan_en, in a later
            release.
Covered by  the power check's per-instance report, split by
            scripts/power_parts.py (runs/release_1_3.rst, section 2)
==========  ==================================================================

48 A hit that the next new hit replaces is lost to a rescan
===========================================================

==========  ==================================================================
Case        With Rc 1, Rt 20 and K 9, new hit N (12, 110) promotes P
            (11, 101), and N+1 (10, 111) replaces X (10, 100, charge 1000),
            a neighbor of P alone, before P's rescan runs. The record loses
            X (E=10, n=10 in place of E=1010, n=11), and where X is core and
            labeled in another cluster the record splits in two. The entry
            kept a replaced hit only where N's promotion mask named it, and
            a neighbor of a promoted hit can lie 2 Rc wires from N.
Severity    high
Fix         The rescan entry keeps every hit that the next new hit replaces
            (wire, tick, core, charge, label). Each rescan of the entry
            tests that copy as one more neighbor, and a rescan that labels
            it writes the slot back for the next one (Mobara-CLS
            Specification, sections 6.5, 7.4 and 7.5).
Covered by  bench run review (its replaced cases, also test=replaced alone)
==========  ==================================================================

49 A root that waits for the record FIFO stops the close time
=============================================================

==========  ==================================================================
Case        With Rc 0, Rt 2 and K 1, twelve two-hit clusters become
            closable at one take while hits arrive at the rated rate. Eight
            records fill the record FIFO, and the four waiting roots stopped
            the close time, so the completion queue filled, the scheduler
            issued no hit, 8 hits were dropped and the cluster on wire 200
            left as E=23 and E=9 in place of one E=40 record. The same
            happened with xoff held.
Severity    high
Fix         The close time moves on while roots wait. The roots that become
            closable at one close time form a generation, closes come from
            the oldest generation, so records of different close times
            leave in close-time order, and each record is stamped with its
            generation's close time (Mobara-CLS Specification, sections 8.2
            and 9).
Covered by  bench run output (its waiting closes, also test=close_wait alone)
==========  ==================================================================

50 The burst alarm mixes ages against different close times
===========================================================

==========  ==================================================================
Case        With BURST_WINDOW 50 and BURST_THRESHOLD 3, two-hit clusters
            that close 30 ticks apart keep at most two stamps in the window,
            yet the alarm pin pulsed 18 times in 30 steps. A BURST_WINDOW
            write reached the pin up to 19.3 cycles after SPI edge 40,
            against 12. One stamp was aged per cycle, while a new stamp
            counted at once.
Severity    high
Fix         All 16 stamps are compared every cycle against one close time
            and window (one shared difference and two compares per stamp)
            and registered together (Mobara-CLS Specification, section 9).
Covered by  bench run output (its alarm cases, also test=alarm alone)
==========  ==================================================================

51 The first tick of a long cluster is a later hit's tick
=========================================================

==========  ==================================================================
Case        With Rc 0, Rt 255 and K 1, 420 hits on wire 100 at ticks 1000,
            1100 and so on leave a record with first tick 1032, the tick of
            the hit 32,800 ticks into the cluster. The first tick was chosen
            by the sign of a 16-bit difference, the cause of finding 42.
Severity    medium
Fix         First ticks are compared by their ages behind the added sums'
            last tick plus 4,096, which is exact below 61,440 ticks of span
            (Mobara-CLS Specification, section 5).
Covered by  bench run epoch (its long cluster, also test=extents alone)
==========  ==================================================================

52 A receive reset can count a flushed hit as dropped
=====================================================

==========  ==================================================================
Case        CONTROL.rx_reset or pipe_reset written in full-rate traffic
            asserts the receive reset asynchronously to rx_clk. Where it
            reaches the FIFO's write side before the front's beat registers,
            and an rx_clk edge falls inside that skew right after a hit's
            beat 2, drop_toggle moved and HITS_DROPPED counted the flushed
            hit. A zero-delay simulation cannot show it.
Severity    low
Fix         The front registers the drop in a register that the receive
            reset clears, and only that register moves the toggle. The
            sign-off reset entry names the synchronizer's two stages, and
            the toggle entry gives a reason that holds.
Covered by  make check-rx-reset and check-rx-reset-fault (0.3 ns of skew,
            the reset 0.15 ns ahead of the edge), bench run resets (full-rate
            trials of both resets)
==========  ==================================================================

53 The slice's configuration inputs are excepted as static
==========================================================

==========  ==================================================================
Case        The slice's flow constraints bounded cfg_time_radius and
            cfg_core_threshold by one period free of the clock tree, and
            sign-off waived them as static, because no probe read them
            before the sweep. Mobara-CLS Interface, section 8, lets a write
            after enable falls apply at once to the probes in flight, and
            the slice registers both inputs every cycle.
Severity    low
Fix         Both are ordinary single-cycle inputs with their 3.1 ns budget,
            in the flow and in the views, and the static waiver is gone.
Covered by  slice sign-off (slack, constrained and exceptions)
==========  ==================================================================

54 The transmit delay cells cost the late side of the window
============================================================

==========  ==================================================================
Case        Each transmit data register reached its pad driver through a
            delay cell (sg13g2_dlygate4sd2_1, 0.36 ns at the slow corner),
            put there while the forwarded clock still passed through
            inverters (finding 44). In release 1.4's first layout the data
            registers were clocked 0.52 ns after the divider register, and
            tx_data[7] missed its late bound by 0.110 ns at the slow corner,
            while the early side kept 0.638 ns at the slow corner and
            0.678 ns at the fast one.
Severity    high
Fix         The delay cells are removed. Their 0.34 ns (slow) and 0.14 ns
            (fast) come off both sides, which leaves the early side about
            0.30 ns at the slow corner and 0.54 ns at the fast one.
Covered by  the sign-off output timing and make check-board-timing
==========  ==================================================================

55 The replaced-hit copy misses the last rescan that issues before it
=====================================================================

==========  ==================================================================
Case        N promotes hits, N+1 replaces a hit in ring word 2 or 3, and the
            port is idle after N+1, so N's last rescan issues at N+1's edge
            5 and frees the entry before N+1 reports the replaced hit in its
            lane cycle. The copy was kept only while the entry was
            allocated, so a replaced neighbor of the rescan was lost (one
            record E=10 n=10 for E=1010 n=11), and a rescan centered on a
            replaced promoted hit took the stale copy of an earlier use of
            the entry (E=10 for E=1010).
Severity    high
Fix         An entry freed by the issue of its last rescan is retired until
            a new hit reserves it, and takes the center flag and the copy
            under the same condition as an allocated one.
Covered by  bench run review (cases replaced, ring words 0 to 3 of both
            cases; also +test=replaced)
==========  ==================================================================

56 The chip's hold margin is short for the kit's later cell Liberty
===================================================================

==========  ==================================================================
Case        The chip's flow repaired hold at the fast corner with 0.05 ns of
            margin, timed with the platform's copy of the cell Liberty. The
            kit's later cell Liberty gives the scan paths into the SCD pins
            up to 0.092 ns less hold slack (median 0.038 ns over 1,920
            endpoints under 0.15 ns). In release 1.5's first layout twelve
            scan paths between the table's gated sums missed flat hold with
            it by up to 0.014 ns, and 37 more kept less than 0.02 ns.
Severity    medium
Fix         The chip's flow repairs hold with 0.12 ns of margin.
Covered by  make check-flat-timing-kit (flat timing of both levels with the
            kit's later cell Liberty)
==========  ==================================================================

57 The core ring's TopMetal2 lines stand too close for the kit's rules
======================================================================

==========  ==================================================================
Case        The core ring drew VDD and VSS as 10 um lines on TopMetal1 and
            TopMetal2, 3.0 um apart. The kit's recommended rule TM2.bR asks
            5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel
            run of more than 50 um, so the ring broke it along the south and
            north sides of release 1.5's chip (markers at (1358.40, 337.04)
            and (1358.40, 2380.78)). The kit's deck, which the sign-off
            command runs with its recommended rules, measures TM2.bR as a
            shielded separation, in which two wide lines side by side shield
            each other, and marked nothing there.
Severity    medium
Fix         The ring's two nets stand 5.0 um apart (28 um of the 30 um
            band). The chip's sign-off runs an own deck of the rule
            (signoff/rules/topmetal2_wide_space.drc).
Covered by  the chip's sign-off drc check (items own/topmetal2_wide_space/
            TM2.bR) and make check-deck-cases (the deck on drawn layouts of
            known answer)
==========  ==================================================================

58 The transmit registers hang on branches of different depth
=============================================================

==========  ==================================================================
Case        The eleven transmit registers stand beside their pads along about
            1 mm of the east edge, and the core clock tree reached them on
            whatever branch it built there. After the ring of finding 57 was
            widened, the new layout put tx_data[6] and tx_data[7] on a branch
            0.54 ns later than the tx_clk divider: the transmit window kept
            0.057 ns at the slow corner at sign-off, and flat timing with the
            kit's later cell Liberty missed it by 0.005 ns.
Severity    high
Fix         The chip's clock-tree script puts one buffer at the transmit
            registers' middle ahead of their clock pins and builds and holds
            a subtree of their own on its net before the core tree.
Covered by  the sign-off output timing of tx_data, tx_valid and tx_first
            against tx_clk, make check-board-timing and make
            check-flat-timing-kit
==========  ==================================================================
