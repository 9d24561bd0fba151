=====================================================
Bench cases after release 1.0: the surviving mutants
=====================================================

Commit 183a8de adds bench cases for the mutants that release 1.0 left
alive, with no change to the RTL, the constraints or the layouts. The
scrub run gains hits over a stale ring slot of slice 3 that meet the
scrubber at word 3, the resets run an RX_RESET that flushes the input FIFO
while a head hit waits for its slot, and the clusters run a border hit
labeled once by two core hits. The slice's sign-off configuration now runs
the chip's bist_fault run as its extra bench too. Each case was seen to fail
on the mutant that it is for (formal/README.rst, section 5, argues the nine
that remain).

Both levels were judged again on the layouts of release 1.0 (slice_6 and
chip_10, the same build folder), at commit 183a8de, without ``--record``:

::

  SIGNOFF PASS mobara_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS mobara_chip: 32 passed; not applicable: frozen, faults

Both record checks compared the figures with runs/signoff.csv and passed
(16 and 18 items). Continuous integration (``.ci/run``, empty home folder)
passed at the same commit.

======================================  ==================  ==================
Figure                                  Release 1.0         183a8de
======================================  ==================  ==================
slice mutants caught                    90% (27 of 30)      90% (27 of 30)
slice control mutants caught            80% (16 of 20)      90% (18 of 20);
                                                            85% by the own
                                                            bench alone
chip mutants caught                     93.3%; 90% own      93.3%; 90% own
chip control mutants caught             75% (15 of 20)      80% (16 of 20)
lines, branches (chip)                  99.5%, 97.7%        99.5%, 97.7%
======================================  ==================  ==================

The chip's control mutant 90 and the slice's control mutants 92 and 99 are
now caught (slice 92 by the extra bench alone). The chip 90 case rests on
one hit of eleven meeting the scrubber at word 3, so a change to the RTL or
to the simulator's event order could lose the catch. Still alive: chip 27
(proved unreachable), 28 (asserted), 92, 99, 105, 107, and slice 3, 20,
22, 107, 110 (argued, not proved).
