===================================================================
Chip run 7: frozen RTL to GDS, sign-off, flat and board timing
===================================================================

Run 7 is the layout of commit 1a18ba3: the frozen RTL (the decision's
guarded reads and the unsigned alarm age), the local clock trees held
through the core tree step, and the flow changes of run 6. The slice is
that of slice run 4. Its GDS was then filled again with the fill script of
commit b67fd90 (section 3).

1. Layout
=========

=============================  ==========================
Figure                         Run 7
=============================  ==========================
global route overflow          0 (tightest gcell 106%)
router violations              0
antenna violations (router)    0
cells placed                   37,991
cell area (top level)          627,634 um2
utilization (specification)    53.7%
scan chains                    2,248, 2,249, 2,249, 2,249
lockup latches                 2
clock nets over fanout 8       0
=============================  ==========================

The routed floorplan check (``make check-routed-floorplan``) passed every
target: square die, utilization, slice orientation, an empty keep-out, 18
pads a side on their sides, four chains within 10%, and no signal wire
above Metal5.

2. Sign-off
===========

The run of the sign-off command on this layout passed 24 checks. The
figures below are its own.

=============================  ==========================
Figure                         Run 7
=============================  ==========================
setup slack, worst mode        +0.378 ns (func, bist, slow)
hold slack, worst              +0.125 ns (fast)
power (workload)               86.6 mW
static IR drop                 0.84% (10.0 mV)
LVS                            clean
=============================  ==========================

It failed equiv and rtl, which refused the slices' scan inputs among the
inserted ports (commit 30e2de1 holds them low instead; both then passed,
6 and 7 items), levels, which read a slice run that had an open row, and
record, as the chip had no recorded run. The design rule check failed on
the fill alone:

::

  fail rule/GFil.j: 22204 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
  fail rule/M1Fil.c: 561 of '5.18. M1Fil.c : Min. Metal1:filler space to Metal1 is 0.42 um'
  fail rule/M2Fil.c: 3193 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'
  fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ... [%]: 25.00'
  fail rule/M3Fil.c: 1105 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um'
  fail rule/M4Fil.c: 913 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um'

The MxFil.c markers lie along the SRAMs' edges (for example y = 1827.76
um, the top edge of a window macro), where the fill met the arrays' own
metal: the arrays' outlines had been cut out of the fill with no margin.
The GFil.j markers are the dummy gates, which started on their Activ
tiles' left edge. The Metal2 window is over the southern SRAMs.

3. Fill again
=============

The fill now keeps 1 um off the arrays' outlines on Metal1, Metal3 and
Metal4, fills Metal2 in the arrays' gaps clear of their own Metal2, offsets
the GatPoly grid by 0.2 um so that each dummy gate overhangs its Activ tile
at both ends, and packs Metal2 tiles 0.5 um apart down to the 1 um minimum.
Metal2 in the sparsest 800 um windows, read from each filled GDS:

==================  ===========  ===========  ===========
Window (um)         run 7        larger tiles  final
==================  ===========  ===========  ===========
x 1200, y 400       24.83%       24.67%       27.07%
x 800, y 800        25.59%       25.12%       26.78%
x 800, y 400        25.47%       25.52%       27.64%
==================  ===========  ===========  ===========

The sign-off run on the filled GDS is given in section 5.

4. Own checks
=============

==========================  ====================================================
Check                       Result on run 7
==========================  ====================================================
scan flush, chip            4 chains, 8,994 cycles for 8,995 flip-flops, one on
                            the falling edge: pass; with two scan inputs
                            exchanged, 749 flip-flops cut off: fail
scan flush, slice           587 of 587: pass; fault: fail
SRAM read data              every A_DOUT pin drives one flip-flop's D pin: pass
four-state after reset      137 controls known: pass; fault: fail
memory test                 all 12 macros pass; a stuck bit shows as slice 3's
                            state bank alone
flat timing                 setup -0.029 ns (func, bist, slow), hold +0.047 ns
board timing                transmit margin 0.346 ns (slow), 0.575 ns (fast);
                            receive 1.011 ns; SPI over 6.8 ns: pass
electromigration            worst 0.246 of the limit (chip Metal1): pass
==========================  ====================================================

The scan flush of the routed chip (``make check-scan-chip``) and the
memory test over SPI, with the kit's models and with one stuck bit planted
in slice 3's state macro (``make check-bist-fault``), printed:

::

  scan: chain 0 from scan_in[0] to scan_out[0], delay 2247 cycles, 6848 bits compared
  scan: chain 1 from scan_in[1] to scan_out[1], delay 2249 cycles, 6846 bits compared
  scan: chain 2 from scan_in[2] to scan_out[2], delay 2249 cycles, 6846 bits compared
  scan: chain 3 from scan_in[3] to scan_out[3], delay 2249 cycles, 6846 bits compared
  scan: 8994 cycles of delay in 4 chains, for 8995 flip-flops in the netlist, 1 on the falling edge
  BENCH PASS

  bist: BIST_RESULT 0x00000000, expected 0x00000000
  bist: slice 0 window bank pass, state bank pass
  ...
  bist: slice 5 window bank pass, state bank pass
  BENCH PASS

  faulty_ram: bist_fault_tb.dut.u_core.u_slice3.u_state.u_macro word 37 bit 5 stuck at 1
  bist: BIST_RESULT 0x00000200, expected 0x00000200
  bist: slice 3 window bank pass, state bank FAIL
  BENCH PASS

The memory test runs on the RTL with the kit's SRAM models, not on the
routed netlist.

The flat timing miss is inside the slices, from the window macro's capture
registers through the lane compare to ``lane_core[1]``, where the slice
alone reads +0.218 ns; its common clock path runs through the chip's tree,
and the slice's own margin does not cover the difference. It is left open.

5. Sign-off on the filled GDS
=============================

The recorded run on the GDS filled again (fill of commit b67fd90, the
layout otherwise unchanged) and with the slices' scan inputs held low in
the equivalence checks passed the design rule check and every other check
but the chip's mutants, which stand open:

::

  PASS  drc          3 of 3 items passed, 2594 s
  PASS  lvs          23 of 23 items passed, 1194 s
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed, 721 s
  OPEN  mutants      1 of 2 items passed, 784 s
  SIGNOFF OPEN mobara_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Its figures are in runs/signoff.csv. The minimum-area markers of the
design rule decks (M2.d to M5.d, 373) lie on the slices' own routing,
which the check takes from the slice's passed run and does not judge
again.
