# Noumea-DLE source partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# twice the partition's planned 17,000 cells
cells = 34000

# the partition's share of the 2% drop at 1.25 times the sustained workload, beside the top's 1.25%
[limits]
ir_drop_pct = 0.35

# TopMetal1 above the partitions carries the top level's grid
[routing]
top_layer = "Metal5"
top_supply_layer = "Metal5"

# core clock, 117.5 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.25]

# scan shift, 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# The peak is defined with every SRAM port busy each cycle. A bank's write port is
# busy one cycle in four, so the energy of the other three writes (42.32 pJ each at
# the typical corner, 117.5 MHz) is added to each two-port SRAM's power.
[power]
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 3.73

# outline from RTL freeze: 1,200.00 x 1,799.28 um at 53% utilization at the start
[[goal]]
figure = "die_area_um2"
max = 2160000
