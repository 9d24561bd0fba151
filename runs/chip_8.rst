===================================================================
Chip run 8: slices on the chip's own budgets, signed off
===================================================================

Run 8 builds the chip from a clean build folder on the frozen RTL, around
the slice of slice run 5, whose input budgets come from the arrivals that
flat timing of run 7 measured at the slices' pins. The bench has the cases
of commit d70c0f8 for three of run 7's surviving mutants.

1. Flat timing of run 7, read again
===================================

Run 7's flat timing (-0.029 ns) and board-timing figures were read with the
kit's own cell Liberty, revision 0.1.4. The flow and the sign-off command
time the cells from the layout platform's copy, revision 0.1.3, whose
delays differ. With the same views as sign-off, flat timing of run 7 met in
every mode and corner: setup +0.079 ns, hold +0.072 ns (commit c7a24e8).

The same run showed the real fault behind the old reading: the spine's
command and decision signals reached the slices 0.9 to 3.7 ns later than
the budgets the slice had been laid out against (slice run 5, section 1).
With revision 0.1.4 the worst of them, the tick into each slice's
scrubber address, missed by 0.158 ns.

2. Layout
=========

The first layout on the new slice (at the old 0.05 ns setup margin) left
one spine path 0.036 ns short at sign-off, in function and memory-test
modes at the slow corner:

::

  fail setup/func/slow_1p08V_125C: -0.036104 ns (at least 0),
    u_core.u_fifo.rd_binary[0]$_DFFE_PN0P_/Q to u_core.u_spine.u_tick.head_index[5]$_DFF_P_/D

Its largest steps were a NAND4 of the smallest size driving 39 fF (0.72 ns,
0.74 ns slew) and the NOR2 behind it (0.65 ns). The flow repairs against
nominal wire RC, and sign-off times setup at 1.12 times it, so the chip now
repairs setup with a 0.15 ns margin. The run below is that layout.

=============================  ==========================  ==========================
Figure                         Run 7                       Run 8
=============================  ==========================  ==========================
global route overflow          0 (tightest gcell 106%)     0 (tightest gcell 112%)
router violations              0                           0
antenna violations (router)    0                           0
cells placed                   37,991                      38,332
cell area (top level)          627,634 um2                 629,519 um2
utilization (specification)    53.7%                       53.8%
scan chains                    2,248, 2,249, 2,249, 2,249  2,248, 2,249, 2,249, 2,249
lockup latches                 2                           2
=============================  ==========================  ==========================

The routed floorplan check passed every target. Timing repair had left
strings of up to a dozen inverters on some scan flip-flops' outputs, which
the check's chain trace did not follow at first (it stopped after eight
cells, and read chains of 0 to 1,859 flip-flops); it now follows up to 64.
The scan flush below shows the chains whole.

3. Sign-off
===========

::

  PASS  slack        72 of 72 items passed, 158 s
  PASS  mutants      2 of 2 items passed, 609 s
  PASS  lvs          23 of 23 items passed, 892 s
  PASS  drc          3 of 3 items passed, 2120 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS mobara_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The run was made with ``--record``. Its figures are in runs/signoff.csv.

=============================  ==========================  ==========================
Figure                         Run 7                       Run 8
=============================  ==========================  ==========================
setup slack, worst mode        +0.378 ns                   +0.288 ns (func, bist, slow)
hold slack, worst              +0.125 ns                   +0.091 ns (shift, fast)
power (workload)               86.6 mW                     85.1 mW
static IR drop                 0.84% (10.0 mV)             0.83% (10.0 mV)
lines, branches covered        99.5%, 97.4%                99.5%, 97.7%
mutants, control mutants       80%, 75%                    90%, 75%
DRC, LVS                       clean                       clean
=============================  ==========================  ==========================

The three surviving mutants are listed with their analysis in the README.
The design rule check does not count 978 markers of the pad rules
(Pad.fR_M2 to Pad.fR_TM2) that lie inside the kit's bond pad and I/O cells,
where each bond pad meets its cell.

4. Own checks
=============

==========================  ====================================================
Check                       Result on run 8
==========================  ====================================================
routed floorplan            every target: pass
scan flush, chip            4 chains, 8,994 cycles for 8,995 flip-flops, one on
                            the falling edge: pass; two scan inputs exchanged,
                            749 flip-flops cut off: fail
scan flush, slice           587 of 587: pass; fault: fail
SRAM read data              every A_DOUT pin drives one flip-flop's D pin: pass;
                            a planted buffer: fail
four-state after reset      137 controls known: pass; fault: fail
memory test                 all 12 macros pass; a stuck bit shows as slice 3's
                            state bank alone
flat timing                 setup +0.141 ns (func, bist, slow), hold +0.080 ns
                            (fast); at a 5.0 ns clock: fail
board timing                transmit margin 0.358 ns (slow), 0.612 ns (fast);
                            receive 1.004 ns; SPI over 6.9 ns: pass
electromigration            worst 0.246 of the limit (chip Metal1): pass
==========================  ====================================================

::

  scan: chain 0 from scan_in[0] to scan_out[0], delay 2247 cycles, 6848 bits compared
  scan: chain 1 from scan_in[1] to scan_out[1], delay 2249 cycles, 6846 bits compared
  scan: chain 2 from scan_in[2] to scan_out[2], delay 2249 cycles, 6846 bits compared
  scan: chain 3 from scan_in[3] to scan_out[3], delay 2249 cycles, 6846 bits compared
  scan: 8994 cycles of delay in 4 chains, for 8995 flip-flops in the netlist, 1 on the falling edge
  BENCH PASS

Flat timing's worst path is now the slice's own (``probe_stage[3]`` to
the write buffer). Read with the kit's revision 0.1.4 cell views, the
same layout gives -0.046 ns (TNS -0.277 ns) at the slow corner in function
mode, on that path in four of the slices, and meets at the fast corner.
Sign-off times the cells with revision 0.1.3, so this is listed as a risk
and not as a miss.

5. Second run
=============

A second whole run at commit 9a99af0, without ``--record``, with the slice
run that preceded it, compared its figures with the record and passed:

::

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS mobara_chip: 31 passed; not applicable: frozen, rebuilt, faults
