# ============================================================================
# mobara_chip.common.toml : sign-off settings of the chip, every release
# ============================================================================

# $src and $build are the source tree and build folder that the including
# configuration judges, $slice_build the slice's build folder in it, and
# $slice_report the slice's sign-off report on the same layout.

# ============================================================================
# Kit views
# ============================================================================

# The kit's cells, with the pads and their bond pads
[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ============================================================================
# Corners
# ============================================================================

# The pads' Liberty, at the core corners
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/mobara_chip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mobara_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mobara_chip_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mobara_chip_bist.sdc"]

# ============================================================================
# Power
# ============================================================================

# The steady stream of the workload run: 2,400 hits at the sustained limit,
# with the counter reads over SPI that run beside them. The times are those
# at which the bench starts and ends that stream, the same on every build of
# the locked bench (runs/power_baseline.rst).
[power]
workload = "test=workload"
from_ns  = 76744
to_ns    = 242423

# ============================================================================
# Design rules
# ============================================================================

# The kit's deck runs its recommended rule of space beside wide TopMetal2
# lines (TM2.bR) as a shielded separation, which marks a narrow line beside
# a wide one but not two wide lines side by side. The core ring's two 10 um
# lines on TopMetal2 are such a pair, so the chip also runs the rule as a
# deck of its own; its items are own/topmetal2_wide_space/TM2.bR.
[decks]
own = ["$src/signoff/rules/topmetal2_wide_space.drc"]

# ============================================================================
# Extra bench
# ============================================================================

# The memory test with a stuck read-data bit in each of the twelve macros in
# turn. Its probes are bound into the kit's macro models, which the main
# bench may not reach.
[[extra_bench]]
top      = "mobara_chip_tb"
files    = ["$src/model/mobara_model.sv", "$src/tests/cases/bist/macro_fault.sv", "$src/tb/mobara_chip_tb.sv"]
defines  = ["MOBARA_MACRO_FAULTS"]
plusargs = ["+test=bist_fault"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name  = "mobara_slice"
lef   = "$slice_views/mobara_slice.lef"
gds   = "$slice_build/final/mobara_slice.gds"
report = "$slice_report"
lib   = { slow = "$slice_views/mobara_slice_slow.lib", typical = "$slice_views/mobara_slice_typ.lib", fast = "$slice_views/mobara_slice_fast.lib" }
model = ["$src/rtl/mobara_clock_gate.sv", "$src/rtl/mobara_window_ram.sv", "$src/rtl/mobara_state_ram.sv", "$src/rtl/mobara_lane.sv", "$src/rtl/mobara_write_buffer.sv",
         "$src/rtl/mobara_scrubber.sv", "$src/rtl/mobara_slice_bist.sv", "$src/rtl/mobara_slice.sv"]

# ============================================================================
# Ports and pads
# ============================================================================

# Scan outputs outside shift, sampled 1.0 ns after the clk edge at the pins
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "bist"]
output_ns = [-1.0, -1.0]

[[timing.macro_pin]]
name   = ["u_pad_tx_clk/pad", "u_pad_tx_data_*/pad", "u_pad_tx_valid/pad", "u_pad_tx_first/pad",
          "u_pad_alarm/pad", "u_pad_spi_miso/pad", "u_pad_scan_out_*/pad"]
reason = "the board load of 10 pF lies above the output pads' capacitance limit, but inside their delay tables (2 to 30 pF)"

# ============================================================================
# Clock domain crossings
# ============================================================================

# ---------------------------------------------------------------- receive and input FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fifo.wr_gray*"]
reason = "write pointer of the input FIFO, Gray coded, into the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fifo.rd_gray*"]
reason = "read pointer of the input FIFO, Gray coded, into the rx_clk domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_fifo.storage*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rx.drop_toggle"]
reason = "one toggle per dropped hit, up to one in every rx_clk cycle. Each level lasts at least one rx_clk period (10 ns), longer than the core period (7.5 ns), so the core clock samples every level"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_regs.cfg_rx_hold"]
to     = ["u_core.u_rst_rx.stage", "u_core.u_rst_rx.released"]
reason = "RX_RESET or PIPE_RESET clears the two stages of the receive reset synchronizer asynchronously, and they release the receive reset on rx_clk"

# ---------------------------------------------------------------- register interface
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.request_toggle"]
reason = "request toggle of a completed SPI access, into the clk domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.request_read", "u_core.u_spi.request_address*", "u_core.u_spi.request_data*"]
reason = "held from before the request toggle until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.acknowledge"]
reason = "acknowledge toggle of the register side, into the spi_sclk domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.read_hold*"]
reason = "read word, loaded into the shift register only once the acknowledge has been synchronized"

# ---------------------------------------------------------------- pins
[[crossing]]
scheme = "synchroniser"
from   = ["xoff"]
reason = "outside pin, synchronized in the transmitter"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func", "bist"]
reason = "the SPI frame logic and its holding registers are cleared by the reset pin directly, and released while spi_sclk is idle low outside frames"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "outside pin, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the reset pin bypasses the synchronizers and clears every register directly, timed against clk by the tester's budget"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture"]
reason = "in capture the tester drives the reset pin from 4 to 30 ns after the clk edge, and through the release multiplexers it clears every register directly, timed for recovery and removal against clk by that budget"

# ============================================================================
# Test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, "mobara_slice/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flip-flops are swapped in and the chains stitched by the layout flow, through each slice's own segment, whose scan input is tied low until then"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, open while the launching clock is low"

# ============================================================================
# Committed views
# ============================================================================

# The pad list of the routed chip, remade by make pad-list
[[rebuilt]]
committed = "doc/pad_list.rst"
built     = "$build/pads/pad_list.rst"

[[rebuilt]]
committed = "doc/pad_list.csv"
built     = "$build/pads/pad_list.csv"

# ============================================================================
# Outline
# ============================================================================

# Fixed at RTL freeze from the measured area: core 2016.00 x 2014.74 um for
# 53% utilization as the specification defines it, on a square die
[[goal]]
figure = "die_width_um"
min = 2717.0
max = 2717.0

[[goal]]
figure = "die_height_um"
min = 2717.0
max = 2717.0
