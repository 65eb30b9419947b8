# Top of the 16-channel derivative (four towers of four depth channels) after the second metal-only ECO (release 1.5) on release 1.3's base layers: the same limits from the statement of work
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 13,000 cells of the top's own logic
cells = 26000

# Crossings to and from the AHB clock, and asynchronous inputs
[timing]
max_delay_ns = 8.3167

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3167
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ro"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift at 25 MHz on every domain
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_ro"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk_ahb"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Front-end samples
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

# Trigger primitives to the serializer
[[timing.port]]
name = ["prim_*"]
modes = ["func"]
output_ns = [0.0, 3.75]

# History readout
[[timing.port]]
name = ["ro_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Configuration bus
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Neighbour's raw-data bus
[[timing.port]]
name = ["raw_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Half of the 3% static drop per rail; the partition takes the other half
[limits]
ir_drop_pct = 1.5

# Top signals up to TopMetal2
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Throughput: one primitive word, all channels with two iterations, every three core cycles
[[goal]]
figure = "bench_cycles_per_crossing"
max = 3.0

# Latency: at most 33 core cycles, and the same in every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 33

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline about 2:1 with the long side east-west
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
