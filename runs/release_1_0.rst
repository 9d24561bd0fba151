==================================
Release 1.0: the sign-off run
==================================

Release 1.0 is commit 9edec4f. This record gives the run that made its
figures: slice run slice_6 and chip run chip_10, built and judged from a
clean checkout.

1. Commands
===========

A fresh clone of the repository at commit 9edec4f, with build/ a link to
an empty folder, on 2026-12-23 (UTC):

::

  make signoff SIGNOFF_FLAGS=--record    05:52 to 07:11
  make release                           06:31 to 06:57, on the layouts that make signoff built
  make handoff                           07:11 to 07:12
  make picture                           07:11

``make signoff`` built both levels from the RTL to GDS, with the chip's
seal ring and fill, rebuilt the pad list from the routed chip, ran the
sign-off command at each level and then every own check. ``make release``
ran the sign-off command with the release bars at both levels. The only
change to the work tree during the run was runs/signoff.csv, which
``--record`` wrote; the logs' headers therefore say "modified work tree".
The written record equals the one committed with this file.

2. Sign-off
===========

Regular runs (``make signoff``):

::

  SIGNOFF PASS mobara_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
  SIGNOFF PASS mobara_chip: 31 passed; not applicable: frozen, faults, record

The record check is not applicable on a run with ``--record``, which
writes the figures instead of comparing them. The chip's design rule check
ran the kit's main and extra rules with density, 863 rules, and found no
marker.

Release runs (``make release``):

::

  SIGNOFF PASS mobara_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS mobara_chip: 32 passed; not applicable: frozen, faults

Each release run compared its figures with the record just written
(slice 16 of 16, chip 18 of 18 items) and passed. The chip's release run
reads the slice's release report for the slice's own drc and lvs. No
project fault ([[fault]]) is listed in either configuration, so the faults
check is not applicable at both levels; the own checks' fault targets
(section 4) show each own check failing on a bad input instead. Notes of
the release runs that say what they left out:

::

  drc      the kit's extra rules were not run: this is a release of over 10,000 cells
  drc      not counted: 978 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ... Pad.fR_TM2)
  drc      (slice) density was not checked
  rtl      not a full proof: 2 of 17096 compare points rest on 20000 random cycles
           (u_core.u_alarm.alarm, u_core.u_spine.u_table.candidate_take)
  mutants  all: 90.0% by the design's own bench alone, which is what binds at a release

The regular run ran the extra rules on the same GDS (above). The density
rules run at the chip, on the GDS with fill.

Figures of the release, from both runs (identical in each):

=============================  ===================  ===================
Figure                         slice_6              chip_10
=============================  ===================  ===================
setup slack, worst             +0.213 ns            +0.337 ns
hold slack, worst              +0.072 ns            +0.099 ns
power (workload, typical)      5.871 mW             85.45 mW
static IR drop, worst rail     0.050% (0.60 mV)     1.06% (12.7 mV)
placed cells                   4,189                38,366
cell area                      70,756 um2           630,357 um2
wire length                    256,301 um           2,199,250 um
lines, branches covered        99.2%, 97.9%         99.5%, 97.7%
mutants caught                 90% (27 of 30)       93.3% (28 of 30); 90% by the own bench alone
control mutants caught         80% (16 of 20)       75% (15 of 20)
router violations, DRC, LVS    0, clean, clean      0, clean, 23 of 23
=============================  ===================  ===================

The chip's surviving mutants at the release are 10 (slice 5's memory-test
fail flag held clear, caught only by the extra bench), 27 (the decision's
bank above 5, proved unreachable by ``make check-survivors``) and 28 (the
cluster table's read of a free slot, held by the assertion of
``make check-table-assertion``), and the control mutants 90, 92, 99, 105
and 107.

3. Memory test, scan and board timing
=====================================

Memory test (``make handoff`` reruns both; logs/bist_bench in the
hand-off). March C- on all twelve macros with the kit's models, and then a
stuck read-data bit in each macro in turn, read over SPI:

::

  memory test: BIST_RESULT 0x00000000, 0:pass 1:pass 2:pass ... 11:pass
  memory test, macro 0 stuck at 0: BIST_RESULT 0x00000001, 0:fail 1:pass ... 11:pass
  memory test, macro 1 stuck at 1: BIST_RESULT 0x00000002, 0:pass 1:fail ... 11:pass
  memory test, macro 2 stuck at 0: BIST_RESULT 0x00000004
  memory test, macro 3 stuck at 1: BIST_RESULT 0x00000008
  memory test, macro 4 stuck at 0: BIST_RESULT 0x00000010
  memory test, macro 5 stuck at 1: BIST_RESULT 0x00000020
  memory test, macro 6 stuck at 0: BIST_RESULT 0x00000040
  memory test, macro 7 stuck at 1: BIST_RESULT 0x00000080
  memory test, macro 8 stuck at 0: BIST_RESULT 0x00000100
  memory test, macro 9 stuck at 1: BIST_RESULT 0x00000200
  memory test, macro 10 stuck at 0: BIST_RESULT 0x00000400
  memory test, macro 11 stuck at 1: BIST_RESULT 0x00000800, ... 10:pass 11:fail
  memory test after the faults: BIST_RESULT 0x00000000
  BENCH PASS

Each faulty run shows its macro's bit alone, and the bench checks every
one of the twelve result bits. The own check ``make check-bist-fault``
gave ``bist: slice 3 window bank pass, state bank FAIL`` for its bit stuck
in slice 3's state bank.

Scan flush of the routed netlists (``make check-scan-chip``,
``make check-scan-slice``):

::

  scan: chain 0 from scan_in[0] to scan_out[0], delay 2247 cycles, 6848 bits compared
  scan: chain 1 from scan_in[1] to scan_out[1], delay 2249 cycles, 6846 bits compared
  scan: chain 2 from scan_in[2] to scan_out[2], delay 2249 cycles, 6846 bits compared
  scan: chain 3 from scan_in[3] to scan_out[3], delay 2249 cycles, 6846 bits compared
  scan: 8994 cycles of delay in 4 chains, for 8995 flip-flops in the netlist, 1 on the falling edge
  scan (slice): chain 0 from scan_in[0] to scan_out[0], delay 587 cycles, 100 bits compared

The chains hold 2,248, 2,249, 2,249 and 2,249 flip-flops with 13 lockup
latches (routed floorplan check and the sign-off structure check).

Board timing at the pins (``make check-board-timing``), margins after the
clock uncertainty:

::

  corner figure                     worst     limit  uncert   margin  worst pin
  slow  late data                  0.613      1.20    0.25    0.337  tx_data[0]
  slow  early data                -0.591     -1.20    0.05    0.559  tx_data[7]
  fast  late data                  0.285      1.20    0.25    0.665  tx_data[0]
  fast  early data                -0.502     -1.20    0.05    0.648  tx_first
  slow  setup needed               0.183      2.00    0.25    1.567  rx_valid
  slow  hold needed                0.905      2.00    0.05    1.045  rx_data[9]
  fast  setup needed               0.051      2.00    0.25    1.699  rx_valid
  fast  hold needed                0.408      2.00    0.05    1.542  rx_data[8]
  slow  setup needed (SPI)         2.248     10.00    0.25    7.502  spi_cs_n
  slow  hold needed (SPI)          0.161     10.00    0.05    9.789  spi_mosi
  slow  spi_miso clock to out      7.227     40.00    0.25   32.523  spi_miso
  fast  setup needed (SPI)         0.871     10.00    0.25    8.879  spi_cs_n
  fast  hold needed (SPI)          0.112     10.00    0.05    9.838  spi_mosi
  fast  spi_miso clock to out      3.111     40.00    0.25   36.639  spi_miso
  BOARD TIMING PASS

4. Own checks
=============

Every own check passed and each fault target failed as it should (its
make target passes only when the check fails on the planted fault):

==========================  =====================================  ===========================================
Check                       Result                                 Fault target and what it printed
==========================  =====================================  ===========================================
check-capture               CAPTURE PASS                           buffered read-data net: CAPTURE FAIL
check-scan-slice            BENCH PASS, 587 cycles                 short chain: ERROR ... 391 flip-flops, the netlist 587
check-scan-chip             BENCH PASS, 8994 cycles                short chain: ERROR ... 8246 flip-flops, the netlist 8995
check-reset-x               BENCH PASS                             ERROR reset_x: tx_valid unknown in 200 of 200 cycles
check-bist-fault            BENCH PASS, slice 3 state bank FAIL    wrong expectation: ERROR ... BIST_RESULT 0x00000200,
                                                                   expected 0x00000000
check-exceptions-fault      (fault target only)                    error: spi_cs_n fell while spi_sclk was high;
                                                                   error: transmit outputs changed ... without
                                                                   a rising tx_clk
check-routed-floorplan      FLOORPLAN PASS                         (the floorplan fault runs in CI, placed slice)
check-flat-timing           FLAT TIMING PASS, +0.337 / +0.075 ns   5.0 ns clock: FLAT TIMING FAIL, -2.105 ns
check-flat-timing-kit       FLAT TIMING PASS, +0.165 / +0.062 ns   (served by the target above)
check-board-timing          BOARD TIMING PASS                      40 pF: BOARD TIMING FAIL, late data -2.610 ns
check-em                    EM PASS, chip 0.299, slice 0.099       twenty times the current: EM FAIL, Metal1 1.980
check-pad-list              pad list check: PASS, 72 places        clk and rst_n exchanged: pad list check: FAIL
check-survivors             DONE (PASS, rc=0), abc pdr             tick map mis-scaled: bank_in_range and
                                                                   center_bank fail at step 10
check-table-assertion       eleven bench cases BENCH PASS          free slot read: ERROR ... free slot 0 read
==========================  =====================================  ===========================================

5. Hand-off
===========

``make handoff`` ended with status 0. Its manifest (MANIFEST.tsv) lists 36
files; the views, with their sizes and the first 16 digits of their
SHA-256:

::

  mobara_chip/mobara_chip.gds                     108772288  74ab07705b69abd9
  mobara_chip/mobara_chip.lef                         26274  e0bd0111528f9afa
  mobara_chip/mobara_chip.v                         5017919  e4a8f72893a1f4db
  mobara_chip/mobara_chip_slow_1p08V_125C.lib        179847  3cbaca06a21dac35
  mobara_chip/mobara_chip_typ_1p20V_25C.lib          177082  b5c77f22e1d3009f
  mobara_chip/mobara_chip_fast_1p32V_m40C.lib        177097  1eacc6b926929d51
  mobara_chip/mobara_chip_slow_1p08V_125C.spef     43416835  12b5685e0f3b360f
  mobara_chip/mobara_chip_typ_1p20V_25C.spef       43416832  35e985d231f76592
  mobara_chip/mobara_chip_fast_1p32V_m40C.spef     43416835  113ba8cefc8a1db2
  mobara_chip/mobara_chip_func.sdc                    15580  f85bf069e524b523
  mobara_chip/mobara_chip_shift.sdc                   13952  c7a7c3fef27fd086
  mobara_chip/mobara_chip_bist.sdc                    15580  f85bf069e524b523
  mobara_chip/pad_list.csv                             5969  ce5e0285c07b3a57
  mobara_slice/mobara_slice.gds                     6340704  49b357593fe20399
  mobara_slice/mobara_slice.lef                       86570  2157bd96dac7eb40
  mobara_slice/mobara_slice.v                        480726  4643c5210e0090c1
  mobara_slice/mobara_slice_slow_1p08V_125C.lib      646940  88519d8f16ae39e4
  mobara_slice/mobara_slice_typ_1p20V_25C.lib        662560  2467e080da7e7808
  mobara_slice/mobara_slice_fast_1p32V_m40C.lib      664536  98e9b02e25dc417a
  mobara_slice/mobara_slice_slow_1p08V_125C.spef    4161544  f7c52545807b2247
  mobara_slice/mobara_slice_typ_1p20V_25C.spef      4161541  687bf86519d87e8a
  mobara_slice/mobara_slice_fast_1p32V_m40C.spef    4161544  f6411e60cf700fea
  mobara_slice/mobara_slice_func.sdc                  84311  b112cd1e38227058
  mobara_slice/mobara_slice_shift.sdc                 84312  31e6edb090e62318
  mobara_slice/mobara_slice_bist.sdc                  84311  b112cd1e38227058

The func and bist SDC of each level are equal, since the memory-test mode
is timed with the function mode's constraints. The logs folder holds the
slow and fast board-timing reports, the memory-test runs above, the own
check's planted-fault run and the scan flush of both levels.

The committed pad list (doc/pad_list.rst, doc/pad_list.csv) equals the one
that this run rebuilt, and the sign-off configuration's rebuilt check
compared it (2 of 2 items). The picture doc/images/chip_routed.png was
drawn from this run's routed chip.
