# Noumea-DLE top level
include = "signoff/noumea_dle.limits.toml"
design = "design.json"

# Kit SRAMs: the screen memories here, the ring buffer banks in the partitions
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Peak power: the sustained part of the workload, from its first sample to the end
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/noumea_dle_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noumea_dle_shift.sdc"]

# Hardened partition, four copies
[[macro]]
name = "dle_source"
lef = "build/dle_source/abstract/dle_source.lef"
lib = { slow = "build/dle_source/abstract/dle_source_slow.lib", typical = "build/dle_source/abstract/dle_source_typ.lib", fast = "build/dle_source/abstract/dle_source_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops replace its functional flops at the floorplan and are stitched after global placement"
