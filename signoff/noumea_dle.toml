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
