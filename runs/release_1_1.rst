=============================================
Release 1.1: scan capture, the sign-off run
=============================================

Release 1.1 is commit 353f281. It adds the scan capture mode, the capture
simulation of both routed levels and the pattern files to release 1.0,
with no change to the RTL, the layout flow's behaviour or the layouts. This
record gives the run that made its figures.

1. Commands
===========

A fresh clone of the repository at commit 353f281, with build/ a link to
an empty folder, on 2026-12-23 (UTC):

::

  make signoff SIGNOFF_FLAGS=--record    17:42 to 19:22
  make release SIGNOFF_THREADS=6         18:50 to 19:18, once both sign-off runs had ended
  make handoff                           19:22 to 19:24
  make picture                           19:24

``make signoff`` built both levels from the RTL to GDS. The routed DEF of
each level equals that of runs slice_6 and chip_10 byte for byte, so the
layouts, and every layout figure, are those of release 1.0. The only
change to the work tree was runs/signoff.csv, written by ``--record``,
which is committed with this file. Its new values are the capture mode's
(27 exceptions at the chip where there were 25, 55,092 timed endpoints
where there were 37,215; 8 and 48 at the slice).

Continuous integration (``.ci/run`` with an empty home folder) passed on
a separate clone of the same commit, 18:50 to 19:03.

2. Sign-off
===========

::

  SIGNOFF PASS mobara_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS mobara_chip: 31 passed; not applicable: frozen, faults, record
  SIGNOFF PASS mobara_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults   (--release)
  SIGNOFF PASS mobara_chip: 32 passed; not applicable: frozen, faults                            (--release)

Each release run compared its figures with the record just written (16 of
16 and 18 of 18 items). The release runs' notes are those of release 1.0:
the kit's extra rules left out at the chip (the regular run ran them and
was clean), 978 Pad.fR markers inside the pad cells not counted, and 2 of
17,096 rtl compare points on random cycles.

Capture-mode slack at sign-off, in ns (the chip times the slices by their
views):

=======  =============  =============  =============
Level    slow           typical        fast
=======  =============  =============  =============
slice    +2.114/+0.212  +2.997/+0.147  +3.499/+0.072
chip     +1.504/+0.322  +4.590/+0.209  +6.165/+0.099
=======  =============  =============  =============

Each entry is setup/hold. Function, shift and memory-test figures are those
of release 1.0 (chip +0.337/+0.099 ns, slice +0.213/+0.072 ns).

3. Capture timing
=================

``make check-capture-timing`` times the slice alone and the chip flat with
its slices in capture, with the tester's pins moving from 4 to 30 ns after
the clk edge. The last two rows follow a fall of rst_n through the clears
it drives: one cycle to the scan inputs behind cleared registers, and two
to functional data pins, since a pattern with reset lowers rst_n in its
last shift cycle.

::

  level  corner from     check      slack ns  endpoint
  chip   slow  all      setup         1.504  spi_miso
  chip   slow  all      hold          0.224  u_core.u_slice1/u_state.u_macro
  chip   slow  scan_en  setup         3.317  u_core.u_spine.u_decision.probe_farthest[2]$_DFFE_PP_
  chip   slow  scan_en  hold          2.854  u_core.u_regs.cfg_idle_period[14]$_DFFE_PN0P_
  chip   slow  rst_n    recovery      3.502  u_core.u_rx.valid_q$_DFF_PN0_
  chip   slow  rst_n    removal       2.671  u_core.u_spi.request_data[10]$_DFFE_PN0P_
  chip   slow  clears   shift         1.290  u_core.u_slice2/u_buffer.buffer_state[2]$_DFFE_PP_
  chip   slow  clears   capture      24.302  scan_lockup_12
  chip   fast  all      hold          0.075  u_core.u_slice5/u_state.u_macro
  chip   fast  scan_en  setup         7.484  u_core.u_spine.u_decision.probe_farthest[2]$_DFFE_PP_
  chip   fast  scan_en  hold          3.413  u_core.u_regs.cfg_idle_period[14]$_DFFE_PN0P_
  slice  slow  scan_en  setup         3.997  u_buffer.buffer_neighbor[6]$_DFFE_PP_
  slice  fast  scan_en  hold          3.925  probe_tick[14]$_DFFE_PP_
  slice  fast  all      hold          0.072  u_state.u_macro
  CAPTURE TIMING PASS

Flat timing (``make check-flat-timing``) now runs the capture mode too and
passed in every mode at both corners: capture +1.504/+0.224 ns at the slow
corner and +6.165/+0.075 ns at the fast one (setup/hold), function
+0.337/+0.224 and +0.665/+0.075 ns as at release 1.0. Its fault target, with scan_en moved
to 39 ns, failed at -5.683 ns as it should.

4. Capture simulation
=====================

``make check-scan-capture`` wrote each level's pattern file from the
routed netlist without delays and drove it back into the routed netlist
without delays, with the slow corner's SDF (inputs at 30 ns, rst_n's fall
at 4 ns) and with the fast corner's (inputs at 4 ns):

=======  =====  ========  =============  ===========  ==========  ===========
Level    Run    Patterns  Bits compared  Bits masked  Mismatches  Violations
=======  =====  ========  =============  ===========  ==========  ===========
slice    zero   12        6,924          1,152        0           (none run)
slice    slow   12        6,924          1,152        0           0
slice    fast   12        6,924          1,152        0           0
chip     zero   8         67,432         4,624        0           (none run)
chip     slow   8         67,432         4,624        0           0
chip     fast   8         67,432         4,624        0           0
=======  =====  ========  =============  ===========  ==========  ===========

Every SDF entry was applied in each delayed run. The masks are the 96
read-data registers of the slice (576 at the chip) and, at the chip, the
falling-edge spi_miso register, 577 bits a pattern. Every other register
was loaded with both values (491 of 491 at the slice, 8,418 of 8,418 at
the chip). The structure check found the spi_miso register reaching only
the spi_miso pad and the scan input of ``u_core.u_spi.request_data[0]``.

The fault target failed on each bad copy as it should:

==========================================  ===================================
Copy                                        Result
==========================================  ===================================
slice, one data pin inverted                11 mismatches, BENCH FAIL
slice, two scan inputs exchanged            3,497 mismatches, BENCH FAIL
chip, one data pin inverted                 8 mismatches, BENCH FAIL
chip, two scan inputs exchanged             8,975 mismatches, BENCH FAIL
slice, rst_n lowered in the capture cycle   rst_n changes in a capture cycle, BENCH FAIL
==========================================  ===================================

Before this release the pattern with reset lowered rst_n in the capture
cycle. At the slow corner seven registers without a reset in slices 1 and
5 then captured wrong values, with three setup violations: rst_n reaches
them through the clears and the spine 11.7 ns after it falls, 1.7 ns after
the capture edge (design review, finding 30). rst_n now falls in the last
shift cycle. Lowered there at 30 ns, it reaches the same data pins 1.7 ns
after the last shift edge, where scan_en selects the scan input, and the
kit's cell model, whose data-pin check ignores the scan enable, turned 11
registers X. The slow run therefore lowers rst_n at 4 ns, and the late fall
is judged by the capture timing above (+1.290 ns to the scan inputs).

5. Own checks and hand-off
==========================

Every own check of release 1.0 passed again with its fault target failing.
The flat timing with either cell Liberty, board timing and electromigration
figures equal release 1.0's (for example the transmit margin of 0.337 ns
at the slow corner). ``make handoff`` ended with status 0 and a manifest
of 47 files, 11 more than release 1.0: the capture SDC, pattern file of
each level, the capture timing log and six capture simulation logs. Among
them:

::

  mobara_chip/mobara_chip.patterns        724694  5dc2992fb30c02f1
  mobara_chip/mobara_chip_capture.sdc      14119  10332f8f587a8c68
  mobara_slice/mobara_slice.patterns       51857  ba781250c2d70834
  mobara_slice/mobara_slice_capture.sdc    84272  0b8cf1339ffc2529

6. Not checked
==============

No stuck-at fault coverage was measured for the patterns, and they are not
a production pattern set. The spi_miso register's data path and its
predecessor's captured bit are not tested by scan. A fall of rst_n at
30 ns into the last shift cycle is judged by timing, not by simulation.
