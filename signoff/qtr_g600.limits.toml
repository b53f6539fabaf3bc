# Nepheline-QTR sign-off limits of the 600 Mbaud grade, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "sys_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift, every clock pin at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC, west, timed at the pins
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [3.3, 4.0]
against = "pin"

# Decoder, east
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]

# Pointing controller, north
[[timing.port]]
name = "pnt_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 9.0]

# Register ring, north
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]

# Throughput and latency, from the workload run
[[goal]]
figure = "bench_symbols_per_cycle"
min = 4.0

[[goal]]
figure = "throughput_msym_s"
value = "bench_symbols_per_cycle * 1000.0 / period_rx_clk_ns"
min = 600.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# Outline of the 550 Mbaud grade kept, so the block drops in: 2049.12 x 1462.86 um die
[[goal]]
figure = "die_area_um2"
max = 2997600
