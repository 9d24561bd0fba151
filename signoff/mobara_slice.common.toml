# ============================================================================
# mobara_slice.common.toml : sign-off settings of the slice, every release
# ============================================================================

# $src is the source tree that the including configuration judges.

# ============================================================================
# Corners
# ============================================================================

# The slice is tested where it stands, in the chip's bench, whose pads take
# their models from the pads' Liberty.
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
sdc  = ["constraints/mobara_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mobara_slice_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/mobara_slice_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/mobara_slice_bist.sdc"]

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
# Extra bench
# ============================================================================

# The chip's memory test with a stuck read-data bit in each of the twelve
# macros in turn, which reaches the slice's compare and fail flags.
[[extra_bench]]
top      = "mobara_chip_tb"
files    = ["$src/rtl/mobara_sync.sv",
            "$src/rtl/mobara_reset_sync.sv",
            "$src/rtl/mobara_clock_mux.sv",
            "$src/rtl/mobara_tick_extend.sv",
            "$src/rtl/mobara_rescan_queue.sv",
            "$src/rtl/mobara_scheduler.sv",
            "$src/rtl/mobara_decision.sv",
            "$src/rtl/mobara_cluster_table.sv",
            "$src/rtl/mobara_spine.sv",
            "$src/rtl/mobara_rx_front.sv",
            "$src/rtl/mobara_input_fifo.sv",
            "$src/rtl/mobara_spi_slave.sv",
            "$src/rtl/mobara_regfile.sv",
            "$src/rtl/mobara_record_fifo.sv",
            "$src/rtl/mobara_transmitter.sv",
            "$src/rtl/mobara_burst_alarm.sv",
            "$src/rtl/mobara_bist_ctrl.sv",
            "$src/rtl/mobara_core.sv",
            "$src/rtl/mobara_chip.sv",
            "$src/model/mobara_model.sv",
            "$src/tests/cases/bist/macro_fault.sv",
            "$src/tb/mobara_chip_tb.sv"]
defines  = ["MOBARA_MACRO_FAULTS"]
plusargs = ["+test=bist_fault"]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ============================================================================
# Port budgets, from the chip's paths through the slice
# ============================================================================

# Input budgets of the specification's timing budgets, from the arrivals
# that flat timing of the routed chip measures at the slices' pins
[[timing.port]]
name     = ["cmd_tick*"]
input_ns = [0.1, 5.5]

[[timing.port]]
name     = ["dec_slot*", "dec_count*"]
input_ns = [0.1, 5.3]

[[timing.port]]
name     = ["dec_valid", "dec_self", "dec_core", "dec_border"]
input_ns = [0.1, 4.8]

[[timing.port]]
name     = ["cmd_epoch*"]
input_ns = [0.1, 4.6]

[[timing.port]]
name     = ["rst_n"]
modes    = ["capture"]
input_ns = [3.8, 34.5]

[[timing.port]]
name     = ["scan_en"]
modes    = ["capture"]
input_ns = [3.8, 33.8]

[[timing.port]]
name     = ["rst_n", "scan_en", "test_mode"]
modes    = ["func", "shift", "bist"]
input_ns = [0.1, 4.0]

[[timing.port]]
name     = ["cmd_hit*", "cmd_index*", "cmd_self_valid"]
input_ns = [0.1, 3.8]

[[timing.port]]
name     = ["bist_*"]
input_ns = [0.1, 3.2]

[[timing.port]]
name     = ["cfg_time_radius*", "cfg_core_threshold*"]
input_ns = [0.1, 3.1]

[[timing.port]]
name     = ["cmd_own", "cmd_valid", "cmd_issue", "cmd_rescan", "cmd_self_slot*"]
input_ns = [0.1, 3.0]

[[timing.port]]
name     = ["sweep_start", "cfg_epoch*"]
input_ns = [0.1, 2.2]

[[timing.port]]
name     = ["scan_in"]
input_ns = [0.1, 1.5]

# Register outputs into the spine's logic
[[timing.port]]
name      = ["*"]
output_ns = [0.0, 5.0]
driver    = "sg13g2_buf_4"
load_ff   = 60

# ============================================================================
# Test logic
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the slice holds no clock multiplexer or reset bypass, so its scan needs scan_en alone; test_mode stays in the fixed port list"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the scan flip-flops are swapped in and stitched by the layout flow"
