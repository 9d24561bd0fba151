=========================================================
Slice run 5: input budgets from the routed chip
=========================================================

Run 5 lays the slice out again from the frozen RTL against input budgets
taken from the routed chip of run 7, and takes it through every check of
the sign-off command.

1. Cause
========

The slice of run 4 was laid out against budgets of 1.5 ns for the command,
configuration and memory-test inputs, 2.0 ns for the reset and 4.5 ns for
the decision results, all counted from the mean clock arrival at its
registers. Flat timing of chip run 7 measured where the chip's signals
really arrive at the six slices' pins, at the slow corner in function mode.

=============================  ===========  ===========
Inputs                         budget ns    latest ns
=============================  ===========  ===========
``cmd_tick``                   1.5          5.18
``dec_slot``, ``dec_count``    4.5          4.99
``cmd_epoch``                  1.5          4.29
``rst_n``                      2.0          3.66
``cmd_hit``, ``cmd_index``     1.5          3.41
``bist_*``                     1.5          2.91
``cmd_valid``                  1.5          2.42
=============================  ===========  ===========

The tick extension and the rescan selection of the spine sit between the
command registers and the slice pins, so the command fields come 1 to 4 ns
later than the budget assumed. The chip met timing only because the
slice's own paths behind those pins happened to be short. The slice's
Liberty views, which the chip is timed with, were therefore never held to
the chip's real arrivals by the slice's own repair.

2. Fix
======

Each input budget is now the latest measured arrival at any slice plus
about 0.3 ns (table in the specification, section 15), in the flow's
constraints and in the sign-off configuration's port budgets. The
decision's ``dec_valid`` keeps the 4.8 ns of its group.

3. Result
=========

::

  SIGNOFF PASS mobara_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run was made with ``--record``, so its figures are in
``runs/signoff.csv`` and the record check itself was not compared.

=============================  ==============  ==============
Figure                         Run 4           Run 5
=============================  ==============  ==============
setup slack, every mode        +0.218 ns       +0.141 ns
hold slack                     +0.072 ns       +0.078 ns
cells at synthesis             2,743           2,735
cell area, final               69,219 um2      69,947 um2
lines, branches covered        99.2%, 97.9%    99.2%, 97.9%
mutants, control mutants       90%, 80%        90%, 80%
power (workload)               5.89 mW         5.86 mW
static IR drop                 0.056%          0.045%
DRC, LVS                       clean           clean
=============================  ==============  ==============

The lower setup slack is the price of the real budgets. The worst path
runs inside the slice (``probe_stage[3]`` to the write buffer, +0.141 ns);
the next ones now start at the decision inputs (``dec_count`` into the
state macro +0.160 ns, ``dec_slot`` to ``lane_slot`` +0.202 ns), which
the old budget left with about 0.7 ns more.

A second whole run at commit 9a99af0, without ``--record``, compared its
figures with the record and passed:

::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS mobara_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
