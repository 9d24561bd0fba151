==========================================================
Chip run 3: forwarded clock, test pins and extent trees
==========================================================

Run 3 repeats run 1 through placement on the same core, with the fixes
below in the constraints, the decision RTL, the pad ring RTL and the scan
stitching. Each mode is judged with its own constraints on the placed
database, at the slow corner with ideal clocks, 5% OCV and 0.25 ns of
uncertainty.

1. Causes and fixes
===================

Transmit outputs (-3.837 ns). The forwarded clock was a generated clock on
the tx_clk port, which has no latency while clk is ideal. The data paths
counted their pads' 4.3 ns into 10 pF and the clock did not. Before the
tree the flow constraints now take tx_clk from the input of its pad and
propagate it, and the transmit budgets refer to the tx_clk pin, so both
sides count a pad. Once the tree is built, and in sign-off, tx_clk stays a
generated clock on its port. The model leaves out the divider's
clock-to-output and the cells up to its pad, which errs against setup, so
the hold side of the window is judged after the tree (chip run 4).

Test pins (-1.046 ns into the slices, -0.707 ns recovery). The flow timed
test_mode and scan_en as 2.0 ns inputs against the core period. Both keep
one value in every mode, which the mode files state by case analysis, so
the flow constraints now cut paths from them alone. With test_mode free,
the reset pin then reached every clear through the test bypass of the
reset synchronizers under the 7.5 ns bound of the asynchronous inputs
(-1.049 ns). That path exists only in shift, so the flow bounds it by the
shift budget instead (40 ns less the tester's 30 ns and the uncertainty).

Shift (-12.869 ns). rst_n and spi_cs_n reach the clear of the spi_miso
register, the only one on the falling edge, and the tester's window for
both pins (4 ns to 30 ns after the rising edge) holds that edge. Test mode
takes spi_cs_n off the clear through a gate whose select the timer does not
follow, and shifting reloads the register after a release of rst_n, so the
shift file cuts these paths with that reason.

Lane outputs into the decision (-0.610 ns). The per-word extent trees ran
from lane_tick, 0.72 ns after the edge at the slice pins, through the
candidate qualifier, one compare per slice and three tree levels into
held_latest and held_earliest, about 6.7 ns of gates. These results are
only needed after edge 7. Each word now registers the order of slice pairs
(one compare per slice and one level), and the accumulation cycle takes
the last two levels as signed distances from the center, against the
probe's running value. The schedule is unchanged: the probe's extents are
complete at edge 8 as before, and the decision outputs are not touched.

Scan. Chain 4 ended on the falling-edge spi_miso register (-0.808 ns at
scan_out[3] in the flow), and a lockup latch stood between the two edges
of the SPI clock, where it passes the data one cycle late. Domains are now
grouped by clock root (a clock behind an inverter counts with its input),
a latch stands only between roots, and no chain starts or ends on a
falling-edge element. The segment length of the slice was read from a
netlist that its views folder does not hold, and is now counted from the
slice's final netlist.

Pads. Every signal pad carries (* keep *) in the RTL, and synthesis keeps
all 72 without its own setting (the floorplan's pad table check passed).

2. Results
==========

The table below compares run 1 with run 3. Run 1 is judged with the
constraints it was built with.

===========  ====================  ====================
Mode         Run 1 WNS / TNS (ns)  Run 3 WNS / TNS (ns)
===========  ====================  ====================
func         -3.837 / -49.071      0.094 / 0.000
shift        -12.869 / -12.869     0.012 / 0.000
bist         -3.837 / -49.071      0.094 / 0.000
flow         -3.837 / -81.138      0.094 / 0.000
===========  ====================  ====================

The worst paths of the former groups are given below, from the flow
constraints, with the prefix u_core.u_spine left out of the spine's names.

::

  lane to pairs    0.894  u_core.u_slice0/lane_tick[17] -> u_decision.held_latest[0][1]/D
  pairs to probe   0.896  u_decision.held_center[1]/Q -> u_decision.probe_farthest[5]/D
  lane to decision 0.299  u_core.u_slice3/lane_self[1] -> u_core.u_slice3/dec_slot[1]
  spine to slice   0.368  u_scheduler.stage[3]/Q -> u_core.u_slice3/dec_slot[1]

The command paths into the slices (-0.549 ns in run 1) met in this run
without a change of their own. The four chains hold 2,249, 2,249, 2,241 and 2,256 elements
with 2 lockup latches. Synthesis gave 31,601 cells, 5,473 of them
registers (run 1: 31,947 and 5,433).

3. Not checked
==============

The run kept the core of run 1, so utilization by the specification's rule
reads 59.0%. Run 3 bounded the reset bypass by 10.0 ns, which left shift at
0.012 ns; run 4 uses 9.75 ns. The decision change passed the spine unit
test (one known error, in the table-full case, whose expected count is set
for 24 slots) and the chip testbench's workload and clusters runs. Hold,
the clock tree and routing were not run.
