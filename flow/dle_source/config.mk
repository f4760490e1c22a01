# dle_source partition

export DLE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export DLE_FLOW := $(DLE_ROOT)/flow/dle_source

export DESIGN_NAME = dle_source
export DESIGN_NICKNAME = dle_source
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

# Design sources
# The single-port SRAM wrapper belongs to the top, whose SRAM this partition does not read
export VERILOG_FILES ?= $(sort $(wildcard $(DLE_ROOT)/rtl/source/*.sv)) \
                        $(filter-out %/dle_ram_1p.sv,$(sort $(wildcard $(DLE_ROOT)/rtl/common/*.sv)))
export SDC_FILE = $(DLE_ROOT)/constraints/dle_source_func.sdc

# Let the flow time the shift paths as well
export DLE_FLOW_SCAN_FREE = 1

# SRAM views, read in place from the PDK
export PDK_ROOT ?= /opt/pdk
SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Name the SRAM Liberty here too, so that slang takes the macro as a black box
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
# Map and size at the slow corner, where setup binds
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Yosys reads the 256 x 58 sine and cosine case table as a ROM of 14,848 bits, which maps to gates
export SYNTH_MEMORY_MAX_BITS = 16384

# Floorplan
# A 1,200 um width leaves the top a band of about 620 um above the row of partitions.
# The height then gives 53% utilization at the start: 474 rows of 3.78 um.
export DIE_AREA = 0 0 1200.00 1799.28
export CORE_AREA = 4.80 3.78 1195.20 1795.50
export MAKE_TRACKS = $(DLE_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(DLE_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(DLE_FLOW)/floorplan.tcl

# Macros, rows and grid
export MACRO_PLACEMENT_TCL = $(DLE_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(DLE_FLOW)/rows.tcl
export PDN_TCL = $(DLE_FLOW)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(DLE_FLOW)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(DLE_FLOW)/detail_place.tcl

# Clock tree
# Small clusters keep the leaf wires short, so that the clock slew at the flops beside the
# SRAM pins stays under the limit.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(DLE_FLOW)/tree_blockages.tcl

# Repair after the tree in a hook of our own, which reads the port budgets against it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DLE_FLOW)/cts.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(DLE_FLOW)/input_diodes.tcl

# Repair margins
# The SRAM interface nets detour in the pin channels after detailed routing, so repair
# sizes them with half the limit in hand. Hold at the SRAM data inputs lost up to 0.11 ns
# from global routing to sign-off, so hold is repaired with 0.15 ns in hand.
export HOLD_SLACK_MARGIN = 0.15
export SLEW_MARGIN = 50
export CAP_MARGIN = 50

# Fill
# Use plain fill cells only, since the decap cells' Metal1 breaks M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
