# Receive fabric top level (rxfab): eight rxlane partitions, bonding, lane mux,
# drift windows, APB4 register file and memory BIST sequencer.
# Limits taken from the Madrone-LCX receive fabric requirements.
kind = "block"
kit = "asap7"
cells = 28000                # ceiling: twice the top level's own estimate of about 14,000 cells

[limits]
ir_drop_pct = 1.8            # top share of 3% at 1.25x peak power (2.4% at 1.0x; lane 0.6%)

[routing]
top_layer = "M7"             # signals route to M7
top_supply_layer = "M9"      # M8 and M9 carry power

# Core clock: 1.0625 GHz at SS 0.63 V 100 C; setup uncertainty 28 ps, hold 8 ps.
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

# Recovered clocks, one per lane: up to 500 MHz; setup uncertainty 60 ps. The
# requirement names no hold figure for them: the core clock's 8 ps is held.
[[timing.clock]]
name = "rx_clk_*"
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# APB clock: 200 MHz; uncertainty 150 ps.
[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.150, 0.150]

# Scan shift: 100 MHz on every clock port.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# PHY receive data: input delay 800 ps against its lane's recovered clock.
[[timing.port]]
name = "phy_rxdata_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Protocol adapter outputs: output delay 425 ps against the core clock.
[[timing.port]]
name = "ad*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# APB4 slave: input and output delay 2.5 ns against the APB clock.
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Throughput at 20 Gbps: the largest, over the eight lanes, of core cycles per
# delivered block in the full-load run (printed as FIGURE core_cycles_per_block).
# One block every 7 core cycles; 3.3 recovered cycles of 40 bits per 132-bit block
# at 2.125 core cycles each give 7.0125 on average, and 7.05 leaves 0.5% for the
# edges of the measuring window.
[[goal]]
figure = "bench_core_cycles_per_block"
max = 7.05

# SRAM enable duty in idle under 1% (printed by the idle run as FIGURE idle_sram_duty_pct).
[[goal]]
figure = "bench_idle_sram_duty_pct"
max = 0.99
