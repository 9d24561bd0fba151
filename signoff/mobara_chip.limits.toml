# Mobara-CLS chip: the specification's limits for the top level
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                       # twice the top level's own estimate of 15,000, the six slices aside

[limits]
ir_drop_pct = 2.0                   # 3% per rail, shared as 2% chip and 1% slice

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"      # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                      # the chip is filled

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 7.5                  # synchronized inputs and crossings settle within one core period

# Clocks, by mode
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 7.5                     # 133 MHz core and memory test
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = ["clk"]
modes = ["shift", "capture"]
period_ns = 40.0                    # 25 MHz scan shift, and capture at the shift period
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = ["rx_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = ["tx_clk"]
modes = ["func", "bist"]
period_ns = 15.0                    # forwarded, core clock divided by two
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# Port budgets at the pins, by interface and mode
[[timing.port]]
name = ["rx_data*", "rx_valid", "rx_first"]
modes = ["func", "bist"]
input_ns = [2.0, 8.0]               # valid from 2.0 ns before to 2.0 ns after the rx_clk rising edge
against = "pin"
[[timing.port]]
name = ["tx_data*", "tx_valid", "tx_first"]
modes = ["func", "bist"]
output_ns = [1.2, -1.2]             # within 1.2 ns of the forwarded tx_clk edge
against = "pin"
load_ff = 10000
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [10.0, 90.0]             # valid from 10 ns before to 10 ns after the sampling edge
against = "pin"
[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 10.0]             # valid 10 ns before the master's sampling edge
against = "pin"
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [4.0, 30.0]              # tester inputs from 10 ns before to 4 ns after the edge
output_ns = [0.0, 10.0]             # strobed 10 ns before the next edge
against = "pin"
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000                     # board load on every output

# Goals
[[goal]]
figure = "bench_cycles_per_hit"     # FIGURE cycles_per_hit from the sustained workload
max = 5.0
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.0
max = 1.0
[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 53% core utilization, die side 2,717 um
min = 7.35e6
max = 7.41e6
