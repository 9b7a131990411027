# Beam searcher limits, from its specification, for its first ECO (the loss flag in the packet header)

kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; this is a ceiling
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# slow at 1.08 V and 125 C for setup, fast for hold
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.2171]

[[timing.clock]]
name = ["lane0_clk", "lane1_clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.2442]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# lane data, counted from the lane clock at its pin
[[timing.port]]
name = ["lane0_*", "lane1_*"]
modes = ["func"]
input_ns = [0.7, 3.6]
against = "pin"

# result stream
[[timing.port]]
name = ["result_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.3]

# control port
[[timing.port]]
name = ["ctrl_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# every other port and mode, test pins among them
[[timing.port]]
name = ["*"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

# eight SRAMs at full size: four 256x64 and four 256x48
[[goal]]
figure = "macro_area_um2"
min = 656000

# one carrier-slot, 16 users and four passes, beyond its correlation
[[goal]]
figure = "adaptation_cycles"
value = "bench_carrier_slot_cycles - bench_correlation_cycles"
max = 34000

# both carriers read the sample buffer only between basic midambles (736 chips)
[[goal]]
figure = "bench_slot_cycles"
max = 79488

# outline set at RTL freeze: 52% starting utilization at 1.6:1, die 2,317.92 x 1,456.56 um
[[goal]]
figure = "die_area_um2"
min = 3372000
max = 3380000
