# Noumea-DLE source partition
include = "signoff/dle_source.limits.toml"
design = "designs/dle_source.json"

# Flow variant that sign-off reads: the ECO's result, or the routed partition before it
[vars]
variant = "eco"

# Flow results
[files]
synth = "build/dle_source/results/ihp-sg13g2/dle_source/base/1_2_yosys.v"
odb = "build/dle_source/results/ihp-sg13g2/dle_source/$variant/6_final.odb"
gds = "build/dle_source/results/ihp-sg13g2/dle_source/$variant/6_final.gds"

# Ring buffer banks
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Screen memories of the top, which the partition's bench also simulates
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Peak power: the sustained part of the top's workload
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dle_source_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dle_source_shift.sdc"]

# Port budgets from the top's hop registers and up to 3.5 mm of wire
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
input_ns = [0.1, 2.5]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops at the floorplan and are stitched after global placement"
