# Receive lane partition (rxlane), placed eight times in the rxfab top level.
# Limits taken from the Madrone-LCX receive fabric requirements. The partition's
# port budgets are derived from the top level's and are not locked here.
kind = "block"
kit = "asap7"
cells = 40000                # ceiling: twice the lane estimate of about 20,000 cells

[limits]
ir_drop_pct = 0.6            # lane share of 3% at 1.25x peak power (2.4% at 1.0x; top 1.8%)

[routing]
top_layer = "M6"             # the lane routes M1 to M6
top_supply_layer = "M6"      # M7 and above belong to the top level

# Core clock: 1.0625 GHz at SS 0.63 V 100 C; setup uncertainty 28 ps, hold 8 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

# Recovered clock: up to 500 MHz; setup uncertainty 60 ps. The requirement names no
# hold figure for it: the core clock's 8 ps is held.
[[timing.clock]]
name = "rx_clk"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# Scan shift: 100 MHz on every clock port.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# Outline at 48% utilization, for die cost. The routed lane at RTL freeze holds
# 1,202.4 um2 of cells and 306.4 um2 of register files, which at 48% with height
# twice the width give a 39.64 x 79.38 um core and, with the 1.08 um core margin,
# a 41.80 x 81.54 um die.
[[goal]]
figure = "die_area_um2"
max = 3408.4
