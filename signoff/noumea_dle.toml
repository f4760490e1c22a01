# Noumea-DLE top level
include = "signoff/noumea_dle.limits.toml"
design = "design.json"

# The top holds four partitions' layouts, so its tools get three times the usual time
patience = 3

# Flow variant that sign-off reads: the timing ECO's result, or the routed top before it
[vars]
variant = "eco"

# Flow results
[files]
synth = "build/noumea_dle/results/ihp-sg13g2/noumea_dle/base/1_2_yosys.v"
odb = "build/noumea_dle/results/ihp-sg13g2/noumea_dle/$variant/6_final.odb"
gds = "build/noumea_dle/results/ihp-sg13g2/noumea_dle/$variant/6_final.gds"

# Kit SRAMs: the screen memories here, the ring buffer banks in the partitions
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Peak power: the sustained part of the workload, from its first sample to the end
[power]
workload = "test=workload"
from_ns = "sustained_start_ns"

# The ten landing pads are the only supply points, so the bars' own drop counts.
# Centres of the pads' middle strips, VDD west of VSS at each tap, on the 4,880.64 x 2,440.32 um
# die. The north VDD pads lie on the outer bar along the edge, the north VSS pads on the inner bar.
sources.VDD = [["TopMetal1", 453.06, 2397.32], ["TopMetal1", 2405.32, 2397.32], ["TopMetal1", 4357.58, 2397.32],
               ["TopMetal1", 1429.19, 43.0], ["TopMetal1", 3381.45, 43.0]]
sources.VSS = [["TopMetal1", 523.06, 2303.32], ["TopMetal1", 2475.32, 2303.32], ["TopMetal1", 4427.58, 2303.32],
               ["TopMetal1", 1499.19, 43.0], ["TopMetal1", 3451.45, 43.0]]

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
lef = "build/dle_source/abstract_final/dle_source.lef"
gds = "build/dle_source/results/ihp-sg13g2/dle_source/eco/6_final.gds"
lib = { slow = "build/dle_source/abstract_final/dle_source_slow.lib", typical = "build/dle_source/abstract_final/dle_source_typ.lib", fast = "build/dle_source/abstract_final/dle_source_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops replace its functional flops at the floorplan and are stitched after global placement"

# APB4 protection bits: the register file grants every access alike
[[allow]]
what = "unread_input"
names = ["pprot"]
reason = "the APB4 port has no protected or secure registers, so pprot selects nothing"

# Clock-domain crossings
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_source*.scan_in"]
modes = ["func"]
reason = "scan_in reaches only the partitions' scan-data pins, which scan_en holds deselected in the functional mode"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift mode test_mode bypasses the reset synchronisers and the reset pipeline with the reset ports, which the tester holds high while shifting"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_port.req", "u_reg_bridge.ack", "running"]
reason = "four-phase handshake: request into clk, acknowledge and core-running into pclk, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_port.held_addr", "u_apb_port.held_write", "u_apb_port.held_wdata", "u_apb_port.held_strb"]
reason = "held by the pclk side for the whole handshake, and taken by the clk side only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.resp_data", "u_reg_bridge.resp_error"]
reason = "held by the clk side from before the acknowledge until the request falls, and taken by the pclk side only once the synchronised acknowledge is seen"
