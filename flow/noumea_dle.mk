# noumea_dle top level

NOUMEA_DLE_CONFIG := $(CURDIR)/flow/noumea_dle/config.mk
NOUMEA_DLE_BUILD := $(CURDIR)/build/noumea_dle
NOUMEA_DLE_RESULTS := $(NOUMEA_DLE_BUILD)/results/ihp-sg13g2/noumea_dle/base
NOUMEA_DLE_ORFS = $(FLOW_MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(NOUMEA_DLE_CONFIG) WORK_HOME=$(NOUMEA_DLE_BUILD) NUM_CORES=4

# Partition outline for the placeholder, from the partition flow's die
DLE_SOURCE_DIE = $(shell sed -n 's/^export DIE_AREA *= *//p' flow/dle_source/config.mk)

.PHONY: noumea_dle-synth noumea_dle-floorplan noumea_dle-place noumea_dle-early noumea_dle-picture

# Write the partition placeholder views, used until the partition abstract exists
$(NOUMEA_DLE_BUILD)/placeholder/dle_source.lef: flow/noumea_dle/placeholder.tcl flow/dle_source/config.mk
	tclsh flow/noumea_dle/placeholder.tcl $(NOUMEA_DLE_BUILD)/placeholder \
		$(word 3,$(DLE_SOURCE_DIE)) $(word 4,$(DLE_SOURCE_DIE))

# Flow inputs, judged by content
# Scripts that only read the finished database, the ECO's among them, are left out. The
# partition's views and GDS are those that the config picks when the flow starts, so the
# config itself is asked for them.
NOUMEA_DLE_STAMPS = $(NOUMEA_DLE_BUILD)/stamps
NOUMEA_DLE_AFTER_FLOW = abstract.tcl eco.tcl eco_check.tcl review.tcl picture.tcl
NOUMEA_DLE_INPUTS = rtl constraints \
	$(filter-out $(addprefix flow/noumea_dle/,$(NOUMEA_DLE_AFTER_FLOW)),$(wildcard flow/noumea_dle/*))
noumea_dle_partition = $$(MAKEFLAGS= $(MAKE) -s -f flow/noumea_dle/config.mk --eval 'partition: ; @echo $(1)' partition)
NOUMEA_DLE_PLACE_INPUTS = $(NOUMEA_DLE_INPUTS) \
	$(call noumea_dle_partition,$$(PARTITION_LEF) $$(PARTITION_SLOW_LIB) $$(PARTITION_FAST_LIB) $$(PARTITION_TYP_LIB))
NOUMEA_DLE_FINAL_INPUTS = $(NOUMEA_DLE_PLACE_INPUTS) $(call noumea_dle_partition,$$(PARTITION_GDS))
NOUMEA_DLE_FINAL = $(NOUMEA_DLE_RESULTS)/6_final.odb $(NOUMEA_DLE_RESULTS)/6_final.gds

noumea_dle-synth: $(NOUMEA_DLE_BUILD)/placeholder/dle_source.lef
	$(NOUMEA_DLE_ORFS) synth

noumea_dle-floorplan: noumea_dle-synth
	$(NOUMEA_DLE_ORFS) floorplan

noumea_dle-place: $(NOUMEA_DLE_BUILD)/placeholder/dle_source.lef
	@$(call stamped_flow,noumea_dle,place,$(NOUMEA_DLE_STAMPS),$(NOUMEA_DLE_PLACE_INPUTS),$(NOUMEA_DLE_RESULTS)/3_place.odb,$(NOUMEA_DLE_ORFS) place,)

# Repair setup and hold once on the legal placement, for the review of the placed top.
# The clock tree starts from the placement itself and repairs in its own hook.
.PHONY: noumea_dle-place-repair
noumea_dle-place-repair: noumea_dle-place
	$(NOUMEA_DLE_ORFS) place_repair_timing

# Clock tree, routing and GDS, continuing from the placed database
.PHONY: noumea_dle-cts noumea_dle-route noumea_dle-final

noumea_dle-cts: noumea_dle-place
	$(NOUMEA_DLE_ORFS) cts

noumea_dle-route: noumea_dle-cts
	$(NOUMEA_DLE_ORFS) route

noumea_dle-final: $(NOUMEA_DLE_BUILD)/placeholder/dle_source.lef
	@$(call stamped_flow,noumea_dle,final,$(NOUMEA_DLE_STAMPS),$(NOUMEA_DLE_FINAL_INPUTS),$(NOUMEA_DLE_FINAL),$(NOUMEA_DLE_ORFS) finish,$(NOUMEA_DLE_PLACE_INPUTS))

# Hold the synthesised netlist's constraints to the locked limits
noumea_dle-early: noumea_dle-synth
	$(SIGNOFF) run signoff/noumea_dle.toml --early $(NOUMEA_DLE_RESULTS)/1_2_yosys.v

# Save a picture of the placed top
noumea_dle-picture: noumea_dle-place-repair
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(NOUMEA_DLE_RESULTS)/3_6_place_repair_timing.odb \
		PICTURE_FILE=$(NOUMEA_DLE_BUILD)/noumea_dle_place.png \
		openroad -no_init -threads 4 -exit flow/noumea_dle/picture.tcl

# Review of the placed top at the slow corner
NOUMEA_DLE_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(CURDIR)/build/dle_source/abstract_final/dle_source_slow.lib

.PHONY: noumea_dle-review
noumea_dle-review: noumea_dle-place-repair
	set -o pipefail; DLE_ROOT=$(CURDIR) TOP_FLOW=$(CURDIR)/flow/noumea_dle FLOW_HOME=$(FLOW_HOME) \
	TOP_REVIEW_RESULTS=$(NOUMEA_DLE_RESULTS) TOP_REVIEW_REPORTS=$(NOUMEA_DLE_BUILD)/review \
	TOP_REVIEW_LIBS="$(NOUMEA_DLE_SLOW_LIBS)" \
	openroad -no_init -threads 4 -exit flow/noumea_dle/review.tcl 2>&1 | tee $(NOUMEA_DLE_BUILD)/review.log

# Picture of the routed top
.PHONY: noumea_dle-final-picture
noumea_dle-final-picture: noumea_dle-final
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(NOUMEA_DLE_RESULTS)/6_final.odb \
		PICTURE_FILE=$(NOUMEA_DLE_BUILD)/noumea_dle_routed.png \
		openroad -no_init -threads 4 -exit flow/noumea_dle/picture.tcl > $(NOUMEA_DLE_BUILD)/picture.log 2>&1
