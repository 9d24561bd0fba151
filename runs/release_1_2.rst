===============================================
Release 1.2: the scrub guarantee, as an ECO run
===============================================

Release 1.2 was built from a clean clone with an empty build folder on
2026-12-24 at 8 threads. The clone started at commit 4f3c20c, whose
``make signoff SIGNOFF_FLAGS=--record`` rebuilt the release 1.1 layouts,
ran the ECO stages and gave SIGNOFF PASS at the slice; the chip then failed
its equivalence and grid checks (section 2). The fix (168b2c1) and three
later fixes of the project's checks were pulled into the same clone, and
``make eco`` ran the ECO stages again on the same release 1.1 layouts. The
sign-off runs and own checks below are those of the clone at 942cfdc.

1. Start
========

The release 1.1 layouts rebuilt in the clone have the DEF checksums of
``eco/start.sha256``, those of runs slice_6 and chip_10 as rebuilt for
release 1.1, so the ECO starts from the released layouts::

  277e1712...  build/slice/results/ihp-sg13g2/mobara_slice/base/6_final.def
  ef25e72d...  build/chip/results/ihp-sg13g2/mobara_chip/base/6_final.def

The bench's epoch run, on the release 1.1 RTL with the release 1.2 bench,
fails as it must (log of ``poppy`` on ``rtl/`` of the checkout)::

  [49933.4 ns] error: alias: records differ, 12 expected, 12 seen, 12 missing, 12 unexpected
  [79333.4 ns] error: alias: PROMOTIONS reads 24, expected 36
  [490993.4 ns] error: wraps_hold: records differ, 15 expected, 15 seen, 6 missing, 6 unexpected
  [520393.4 ns] error: wraps_hold: no hit was dropped behind a held step
  [577403.4 ns] error: idle_hold: HITS_ACCEPTED 9 during the hold, expected 6
  [664223.4 ns] error: partial: records differ, 1 expected, 2 seen, 0 missing, 1 unexpected
  BENCH FAIL alias: records differ, 12 expected, 12 seen, 12 missing, 12 unexpected (13 errors)

Each unexpected record of the alias case holds five hits where the model
gives four: a hit stored 65,536 ticks earlier, live again four epochs
later. The case of three wraps a few passes apart passes on both RTLs.

2. The chip's first ECO in this clone
=====================================

::

  FAIL  grid    fail pins: 237074 supply pins are on no net of their kind: FILLER_0_0/VDD, ...
  FAIL  equiv   fail registers: 41 of 5481 registers' next states differ from the
                synthesised netlist: u_core.u_spine.u_rescan.mask[1][0], ...

The chip's ECO reads the release 1.1 chip from its DEF, which keeps no
supply connection rules, so the new fill cells stayed off VDD and VSS. A new
flip-flop had been put into a chain after a flip-flop whose scan output ran
through a buffer that also fed the rescan queue's logic, and that buffer
was moved to the new flip-flop's output. The ECO now sets the supply rules
for a level read from DEF, and takes a place in a chain only where the way
to the successor carries the scan data alone. The netlist patch also proves
every unchanged next state equal (11,598 at the chip) before leaving it
alone.

The project's checks then needed three fixes for the spare flip-flops: the
scan flush and the capture patterns count the flip-flops without them, and
flat timing accepts an unclocked pin only where it is a spare's.

3. Sign-off
===========

Both levels gave SIGNOFF PASS, regular (``--record``) and with the release
bars, in func, shift, capture and bist at the slow, typical and fast
corners::

  SIGNOFF PASS mobara_slice_eco: 29 passed; not applicable: rebuilt, levels, goals, faults, record
  SIGNOFF PASS mobara_chip_eco: 32 passed; not applicable: faults, record
  SIGNOFF PASS mobara_slice_eco: 30 passed; not applicable: rebuilt, levels, goals, faults   (--release)
  SIGNOFF PASS mobara_chip_eco: 33 passed; not applicable: faults                           (--release)

The slice's regular run was made at 9c08266 on the slice that the ECO of
4f3c20c had made, which the ECO at 168b2c1 made again byte for byte (DEF
167f6ae3...). The chip's runs follow the ECO of 168b2c1. Lines from the
chip's regular run::

  PASS  frozen       6 of 6 items passed
          note: clock_tree: frozen.except allows 24 changes
  PASS  equiv        6 of 6 items passed
  PASS  slack        96 of 96 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
          deck ran 863 KLayout rules, density

Coverage: slice 100% of lines and 99.0% of branches, chip 99.6% and 97.9%.
Mutants: slice 90% (control 90%), chip 93.3% (control 80%). The slice's
survivors are the scrubber's retry (10), a bit of the write buffer's
forwarded word (23), the sweep's start address (25), the sweep's last word
counted while a sweep starts (107, new logic, argued unreachable) and a
lane output without reset (109). The new logic's mutants 0 and 104, which
survived the first mutant run, are caught by the held-step case of the
epoch run.

4. The ECO's figures
====================

The table gives the ``[frozen]`` figures of each level against its release
1.1 start.

======  ===========  =============  =============  ===========  =============
Level   cells_added  cells_removed  cells_resized  cells_moved  nets_rerouted
======  ===========  =============  =============  ===========  =============
slice   56           0              0              0            109
chip    349          0              0              0            386
======  ===========  =============  =============  ===========  =============

The table gives the sign-off figures before and after, release 1.1 from
runs slice_6 and chip_10, release 1.2 from this run.

======  ===========================  ==============  ==============
Level   Figure                       Release 1.1     Release 1.2
======  ===========================  ==============  ==============
slice   setup slack, slow            +0.213 ns       +0.172 ns
slice   hold slack, fast             +0.072 ns       +0.084 ns
slice   cell area                    70,756 um2      71,388 um2
slice   power (typical, workload)    5.871 mW        5.896 mW
slice   IR drop                      0.050%          0.058%
chip    setup slack, slow            +0.337 ns       +0.236 ns
chip    hold slack, fast             +0.099 ns       +0.099 ns
chip    cell area                    630,357 um2     634,690 um2
chip    power (typical, workload)    85.45 mW        85.68 mW
chip    IR drop                      1.06%           1.063%
======  ===========================  ==============  ==============

5. Own checks and hand-off
==========================

Every own check passed in the patched copy on these layouts, and each fault
target failed as it should. Flat timing was run again after its fix for
the spare flip-flops (section 2).

=====================================  ====================================================
Check                                  Result
=====================================  ====================================================
flat timing, platform cell Liberty     setup +0.236 ns (slow), hold +0.087 ns (fast)
flat timing, kit cell Liberty          setup +0.054 ns (slow), hold +0.071 ns (fast)
board timing                           transmit margin 0.336 ns slow, 0.648 ns fast;
                                       receive setup 1.567 ns, hold 1.045 ns (slow)
capture timing                         chip scan_en setup +3.316 ns, hold +2.853 ns (slow)
scan flush                             chains of 2,247, 2,251, 2,255 and 2,261 flip-flops
capture simulation                     slice 12 patterns, 6,948 bits; chip 8 patterns,
                                       67,592 bits; 0 mismatches, 0 timing violations
hold assertions                        every bench case; longest hold 2,095 cycles
memory test, reset, exceptions         pass, each fault target failing
routed floorplan, pad list, EM         pass
=====================================  ====================================================

``make handoff`` in the clone ended with status 0 and wrote 48 files,
headed by the release 1.2 source line of the patched copy.

6. Targets of the ECO configurations
====================================

The ECO configurations gained goals of their own after these runs (the
patch's size, no removed cell, the sustained rate), judged on the same
layouts with ``--only frozen,bench,placement,goals``::

  PASS  goals        3 of 3 items passed     (slice: cells_added 56 of at most 100)
  PASS  goals        12 of 12 items passed   (chip: cells_added 349 of at most 400)
