# Noumea-DLE top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# twice the top level's own planned 13,000 cells
cells = 26000

# 2% per rail at 1.25 times the sustained workload, shared with the partition's 0.35%
[limits]
ir_drop_pct = 1.25

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# longest bound on a crossing between clk and pclk or on an asynchronous input
[timing]
max_delay_ns = 8.5

# core clock, 117.5 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.25]

# APB clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# west edge: sample inputs from the abutting generator
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 3.8]

# east edge: composite output
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 3.4]

# north edge: epoch tick from the timing block across the die
[[timing.port]]
name = ["epoch_tick"]
modes = ["func"]
input_ns = [0.0, 4.3]

# north edge: APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*", "pprot*"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 9.0]

# scan shift: a quarter of the 40 ns period outside the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# one composite sample every cycle in the sustained workload
[[goal]]
figure = "bench_composite_samples_per_cycle"
min = 1.0

# sample in to composite out at zero programmed delay
[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# phase between any two sources against the reference model
[[goal]]
figure = "bench_max_phase_error_mrad"
max = 0.5

# outline from RTL freeze: four partitions at 53% in a row with 20.16 um channels, 2:1 die
[[goal]]
figure = "die_area_um2"
max = 11920000
