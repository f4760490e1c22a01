# Noumea-DLE build

SHELL := /bin/bash
THREADS ?= 4
SIGNOFF ?= signoff
PYTHON ?= python3

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

.PHONY: all cases lint bench bench-source mutants early ci signoff clean-signoff

all: place

# Regenerate testbench stimulus and expected results
cases:
	$(PYTHON) tests/gen_cases.py --out tests/cases

# Check that committed cases match their generator
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r tests/cases build/cases
	@echo "cases-check: committed cases match the generator"

# Run the bench on both levels
bench:
	$(SIGNOFF) run signoff/noumea_dle.toml -j $(THREADS) --only lock,design,bench,goals --out build/signoff/noumea_dle.bench

bench-source:
	$(SIGNOFF) run signoff/dle_source.toml -j $(THREADS) --only lock,design,bench --out build/signoff/dle_source.bench

# Run the mutants on both levels
mutants:
	$(SIGNOFF) run signoff/noumea_dle.toml -j $(THREADS) --only mutants --out build/signoff/noumea_dle.mutants

mutants-source:
	$(SIGNOFF) run signoff/dle_source.toml -j $(THREADS) --only mutants --out build/signoff/dle_source.mutants

-include flow/dle_source.mk
-include flow/noumea_dle.mk

# Constraints, taps, legality and supplies of the placed partition
SOURCE_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

check-placed-source: dle_source-place
	for mode in func shift; do \
	  CHECK_DB=$(DLE_SOURCE_RESULTS)/3_place.odb CHECK_SDC=constraints/dle_source_$$mode.sdc \
	  CHECK_LIBS="$(SOURCE_SLOW_LIBS)" openroad -exit -no_init -threads 1 scripts/check_placed.tcl || exit 1; \
	done

# Show that the gate fails on a constraint that matches nothing
check-placed-selftest: dle_source-place
	sed 's/\[get_ports clk\]/[get_ports clock_missing]/' constraints/dle_source_func.sdc > build/check_placed_bad.sdc
	! CHECK_DB=$(DLE_SOURCE_RESULTS)/3_place.odb CHECK_SDC=build/check_placed_bad.sdc \
	  CHECK_LIBS="$(SOURCE_SLOW_LIBS)" openroad -exit -no_init -threads 1 scripts/check_placed.tcl \
	  > build/check_placed_bad.log 2>&1
	grep -q "FAIL sdc_matches" build/check_placed_bad.log
	@echo "check-placed-selftest: the gate failed on the broken constraints, as it must"

early-source: dle_source-place
	$(SIGNOFF) run signoff/dle_source.toml -j $(THREADS) --early $(DLE_SOURCE_RESULTS)/3_place.odb \
	  --out build/signoff/dle_source.early

# Floorplan and scan targets of the placed partition
DLE_SOURCE_RESULTS ?= build/dle_source/results/ihp-sg13g2/dle_source/base
CHECK_FLOORPLAN = FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan-source: dle_source-place
	CHECK_LEVEL=dle_source CHECK_CONFIG=flow/dle_source/config.mk CHECK_STAGE=floorplan \
	  CHECK_DB=$(DLE_SOURCE_RESULTS)/2_1_floorplan.odb $(CHECK_FLOORPLAN)
	CHECK_LEVEL=dle_source CHECK_CONFIG=flow/dle_source/config.mk CHECK_STAGE=placed \
	  CHECK_DB=$(DLE_SOURCE_RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# Show that the check fails on a broken partition
check-floorplan-selftest: dle_source-place
	CHECK_DB=$(DLE_SOURCE_RESULTS)/3_place.odb BAD_DB=build/check_floorplan_bad.odb \
	  openroad -exit -no_init -threads 1 scripts/break_floorplan.tcl
	! CHECK_LEVEL=dle_source CHECK_CONFIG=flow/dle_source/config.mk CHECK_STAGE=placed \
	  CHECK_DB=build/check_floorplan_bad.odb $(CHECK_FLOORPLAN) > build/check_floorplan_bad.log 2>&1
	grep -q "FAIL orientation" build/check_floorplan_bad.log
	grep -q "FAIL chain/" build/check_floorplan_bad.log
	@echo "check-floorplan-selftest: the check failed on the broken partition, as it must"

# Constraints of the synthesised top against the locked limits
early-top: noumea_dle-synth
	$(SIGNOFF) run signoff/noumea_dle.toml -j $(THREADS) --early build/noumea_dle/results/ihp-sg13g2/noumea_dle/base/1_2_yosys.v \
	  --out build/signoff/noumea_dle.early
