# noumea_dle top level

export DLE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export TOP_FLOW := $(DLE_ROOT)/flow/noumea_dle
export TOP_BUILD := $(DLE_ROOT)/build/noumea_dle

export DESIGN_NAME = noumea_dle
export DESIGN_NICKNAME = noumea_dle
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

# Design sources
# The partition is left out: its Liberty view below makes it a black box.
export VERILOG_FILES ?= $(sort $(wildcard $(DLE_ROOT)/rtl/top/*.sv)) \
                        $(sort $(wildcard $(DLE_ROOT)/rtl/common/*.sv))
export SDC_FILE = $(DLE_ROOT)/constraints/noumea_dle_func.sdc

# Let the flow time the shift paths as well
export DLE_FLOW_SCAN_FREE = 1

# Partition views: the abstract of the routed partition, else of the placed one, else the
# placeholder
PARTITION_ABSTRACT = $(firstword $(wildcard $(DLE_ROOT)/build/dle_source/abstract_final) \
                                 $(wildcard $(DLE_ROOT)/build/dle_source/abstract))
ifneq ($(wildcard $(PARTITION_ABSTRACT)/dle_source.lef),)
  PARTITION_LEF = $(PARTITION_ABSTRACT)/dle_source.lef
  PARTITION_SLOW_LIB = $(firstword $(wildcard $(PARTITION_ABSTRACT)/*slow*.lib))
  PARTITION_FAST_LIB = $(firstword $(wildcard $(PARTITION_ABSTRACT)/*fast*.lib))
  PARTITION_TYP_LIB = $(firstword $(wildcard $(PARTITION_ABSTRACT)/*typ*.lib))
  export PARTITION_GDS = $(wildcard $(DLE_ROOT)/build/dle_source/results/ihp-sg13g2/dle_source/eco/6_final.gds)
else
  PARTITION_LEF = $(TOP_BUILD)/placeholder/dle_source.lef
  PARTITION_SLOW_LIB = $(TOP_BUILD)/placeholder/dle_source_slow.lib
  PARTITION_FAST_LIB = $(TOP_BUILD)/placeholder/dle_source_fast.lib
  PARTITION_TYP_LIB = $(PARTITION_SLOW_LIB)
endif
export PARTITION_LEF

# Screen SRAM views, read in place from the PDK
export PDK_ROOT ?= /opt/pdk
SRAM = RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_LEF)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PARTITION_GDS)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_TYP_LIB)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# die.tcl lays the four partitions and their channels across a 2:1 die.
DIE_AND_CORE := $(shell tclsh $(TOP_FLOW)/die.tcl $(PARTITION_LEF) 2>/dev/null)
export DIE_AREA = $(wordlist 1,4,$(DIE_AND_CORE))
export CORE_AREA = $(wordlist 5,8,$(DIE_AND_CORE))
export PARTITION_CHANNEL = 20.16
export MAKE_TRACKS = $(TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/scan_replace.tcl
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl

# Macros, rows and grid
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macro_place.tcl
export TAPCELL_TCL = $(TOP_FLOW)/rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/landing.tcl

# Placement
# Global placement runs without timing weights: with the interpolator fences its buffering
# stopped with RSZ-2008. The fences are released before repair and legalisation.
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW)/release_fences.tcl

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route_layers.tcl

# Clock tree
# The tree builder takes each partition's internal latency from its view's clock tree
# path and balances the band's flops against it.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 40
export CTS_BUF_DISTANCE = 100

# Repair after the tree in a hook of our own, which reads the port budgets against it
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/cts.tcl
export TOP_SDC = $(DLE_ROOT)/constraints/noumea_dle_func.sdc

# Repair margins
# Long band wires read slower once extracted than at global route, so repair keeps half
# of each slew and capacitance limit in hand.
export HOLD_SLACK_MARGIN = 0.08
export SLEW_MARGIN = 50
export CAP_MARGIN = 50

# Fill
# Use plain fill cells only, since the decap cells' Metal1 breaks M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
