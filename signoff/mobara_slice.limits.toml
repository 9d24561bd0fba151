# Mobara-CLS slice: the specification's limits for the hardened partition
kind = "block"
kit = "ihp-sg13g2"
cells = 5000                        # twice the slice's own estimate of 2,500

[limits]
ir_drop_pct = 1.0                   # 3% per rail, shared as 2% chip and 1% slice

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # the chip's TopMetal2 straps cross the slice

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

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
name = ["*"]
uncertainty_ns = [0.05, 0.25]
