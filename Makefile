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

# Derive the largest screen slope at each pierce rate that keeps the phase limit, from the cycle
# model's timing with the rounding added in full, and run each bound on the cycle model; then
# show that the model run fails on a slope far above its bound (72 at 2^15, for any screen)
.PHONY: screen-bound
screen-bound:
	mkdir -p build
	set -o pipefail; $(PYTHON) tests/screen_bound.py --jobs $(THREADS) | tee build/screen_bound.txt
	$(PYTHON) tests/screen_bound.py --check any,72,15,0 --psi-counts 2 > build/screen_bound_above.txt; \
	  status=$$?; cat build/screen_bound_above.txt | tee -a build/screen_bound.txt; \
	  if [ $$status -eq 1 ] && grep -q "^screen_bound: FAIL any screens, slope 72 " build/screen_bound_above.txt; then \
	    echo "screen-bound: the model run fails above the bound, as it should" | tee -a build/screen_bound.txt; \
	  else echo "screen-bound: FAIL the model run at slope 72 did not fail on the limit"; exit 1; fi

# Run the bench on both levels
bench:
	$(SIGNOFF) run signoff/noumea_dle.toml -j $(THREADS) --only lock,design,bench --out build/signoff/noumea_dle.bench

bench-source:
	$(SIGNOFF) run signoff/dle_source.toml -j $(THREADS) --only lock,design,bench --out build/signoff/dle_source.bench

# Measure line and branch coverage on both levels
.PHONY: coverage coverage-source
coverage:
	$(SIGNOFF) run signoff/noumea_dle.toml -j $(THREADS) --only coverage --out build/signoff/noumea_dle.coverage

coverage-source:
	$(SIGNOFF) run signoff/dle_source.toml -j $(THREADS) --only coverage --out build/signoff/dle_source.coverage

# Run the mutants on both levels
mutants:
	$(SIGNOFF) run signoff/noumea_dle.toml -j $(THREADS) --only mutants --out build/signoff/noumea_dle.mutants

mutants-source:
	$(SIGNOFF) run signoff/dle_source.toml -j $(THREADS) --only mutants --out build/signoff/dle_source.mutants

# Flow runs judged by content
# ORFS judges its stages by file dates and writes the GDS again on every finish, since its merge
# rule has a phony prerequisite. Each level's place and final targets therefore run the flow only
# when its inputs differ from the stamp that the last complete run left, and then from an empty
# level folder, since ORFS does not see a changed partition view or a file of the same date.
# The inputs are the RTL, the constraints and the level's flow folder; the make files that call
# ORFS are left out, so that editing a check target reruns no flow.
# Arguments: level, stage (place or final), stamp folder, inputs, results, flow command, and for
# a final run the placement's inputs, which it stamps as well
INPUT_STAMP = scripts/input_stamp.sh

# Call ORFS by a name of its own, so that make -n only prints a flow run and never starts one
FLOW_MAKE ?= make
stamped_flow = hash=$$($(INPUT_STAMP) $(4)) || exit 1; \
  $(if $(7),placed=$$($(INPUT_STAMP) $(7)) || exit 1;) \
  if [ "$$(cat $(3)/$(2).sha256 2>/dev/null)" = "$$hash" ] && ls $(5) > /dev/null 2>&1; then \
    echo "$(1): flow inputs unchanged since the last complete run, $(if $(filter place,$(2)),placed,final) database kept"; \
  else \
    echo "$(1): no stamp of a complete run matches the flow inputs, running the flow to $(2)"; \
    rm -rf $(addprefix $(patsubst %/stamps,%,$(3))/,results logs reports objects) $(3) && $(6) && mkdir -p $(3) && \
    echo $$hash > $(3)/$(2).sha256 $(if $(7),&& echo $$placed > $(3)/place.sha256) && \
    echo "$(1): $(2) stamped in $(3)"; \
  fi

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

# Floorplan and scan targets of the placed top
NOUMEA_DLE_RESULTS ?= build/noumea_dle/results/ihp-sg13g2/noumea_dle/base
# The timing ECO writes the signed-off top as the eco variant of the flow
NOUMEA_DLE_SIGNED ?= build/noumea_dle/results/ihp-sg13g2/noumea_dle/eco

check-floorplan-top: noumea_dle-place
	CHECK_LEVEL=noumea_dle CHECK_CONFIG=flow/noumea_dle/config.mk CHECK_STAGE=floorplan \
	  CHECK_DB=$(NOUMEA_DLE_RESULTS)/2_1_floorplan.odb $(CHECK_FLOORPLAN)
	CHECK_LEVEL=noumea_dle CHECK_CONFIG=flow/noumea_dle/config.mk CHECK_STAGE=placed \
	  CHECK_DB=$(NOUMEA_DLE_RESULTS)/3_place.odb $(CHECK_FLOORPLAN)

# Gate netlist simulations, on the final netlists unless other stages are named
SIM_SOURCE_NETLIST ?= $(DLE_SOURCE_SIGNED)/6_final.v
SIM_TOP_NETLIST ?= $(NOUMEA_DLE_SIGNED)/6_final.v
SCAN_TOOL ?= verilator
NETLIST_SIM = PDK_ROOT=$(PDK_ROOT) scripts/netlist_sim.sh
SCAN_SELFTEST = build/scan_sim/selftest
FOUR_STATE_SELFTEST = build/four_state/selftest

.PHONY: netlist scan-shift scan-shift-source scan-shift-top scan-shift-selftest scan-shift-top-selftest
.PHONY: four-state four-state-source four-state-top four-state-selftest

# Write a netlist from an earlier stage, for example NETLIST_DB=$(NOUMEA_DLE_RESULTS)/3_place.odb
netlist:
	NETLIST_DB=$(NETLIST_DB) NETLIST_FILE=$(NETLIST_FILE) openroad -exit -no_init -threads 2 scripts/write_netlist.tcl

# Shift patterns through every scan chain
scan-shift: scan-shift-source scan-shift-top

scan-shift-source: dle_source-eco
	SIM_TOOL=$(SCAN_TOOL) SIM_BENCH=scan_shift SIM_LEVEL=dle_source SIM_NETLIST=$(SIM_SOURCE_NETLIST) \
	  SIM_OUT=build/scan_sim/dle_source $(NETLIST_SIM)

scan-shift-top: noumea_dle-final dle_source-eco
	SIM_TOOL=$(SCAN_TOOL) SIM_BENCH=scan_shift SIM_LEVEL=noumea_dle SIM_NETLIST=$(SIM_TOP_NETLIST) \
	  SIM_SOURCE_NETLIST=$(SIM_SOURCE_NETLIST) SIM_OUT=build/scan_sim/noumea_dle $(NETLIST_SIM)

# Show that the scan simulation fails on a cut chain, on flops reset from a chain flop and on a missing netlist
scan-shift-selftest: dle_source-eco
	mkdir -p $(SCAN_SELFTEST)
	sed "s/\.SCD(scan_in_drive_2)/.SCD(1'b0)/" $(SIM_SOURCE_NETLIST) > $(SCAN_SELFTEST)/cut_chain.v
	grep -q "SCD(1'b0)" $(SCAN_SELFTEST)/cut_chain.v
	! SIM_TOOL=$(SCAN_TOOL) SIM_BENCH=scan_shift SIM_LEVEL=dle_source SIM_NETLIST=$(SCAN_SELFTEST)/cut_chain.v \
	  SIM_OUT=$(SCAN_SELFTEST)/cut_chain $(NETLIST_SIM) > $(SCAN_SELFTEST)/cut_chain.log 2>&1
	grep -q "chain  2, no one came out" $(SCAN_SELFTEST)/cut_chain.log
	sed -E 's/\.RESET_B\(net[0-9]+\)/.RESET_B(rst_n_q)/' $(SIM_SOURCE_NETLIST) > $(SCAN_SELFTEST)/reset_from_chain.v
	grep -q "RESET_B(rst_n_q)" $(SCAN_SELFTEST)/reset_from_chain.v
	! SIM_TOOL=$(SCAN_TOOL) SIM_BENCH=scan_shift SIM_LEVEL=dle_source SIM_NETLIST=$(SCAN_SELFTEST)/reset_from_chain.v \
	  SIM_OUT=$(SCAN_SELFTEST)/reset_from_chain $(NETLIST_SIM) > $(SCAN_SELFTEST)/reset_from_chain.log 2>&1
	grep -q "scan shift: FAIL, 4 of 4 chains" $(SCAN_SELFTEST)/reset_from_chain.log
	! SIM_TOOL=$(SCAN_TOOL) SIM_BENCH=scan_shift SIM_LEVEL=dle_source SIM_NETLIST=$(SCAN_SELFTEST)/missing.v \
	  $(NETLIST_SIM) > $(SCAN_SELFTEST)/missing.log 2>&1
	grep -q "scan shift: FAIL, missing" $(SCAN_SELFTEST)/missing.log
	@echo "scan-shift-selftest: the simulation failed on every broken netlist, as it must"

# Run from power-up through both resets and check that no control output is unknown
four-state: four-state-source four-state-top

four-state-source: dle_source-eco
	SIM_BENCH=four_state SIM_LEVEL=dle_source SIM_NETLIST=$(SIM_SOURCE_NETLIST) \
	  SIM_OUT=build/four_state/dle_source $(NETLIST_SIM)

four-state-top: noumea_dle-final dle_source-eco
	SIM_BENCH=four_state SIM_LEVEL=noumea_dle SIM_NETLIST=$(SIM_TOP_NETLIST) \
	  SIM_SOURCE_NETLIST=$(SIM_SOURCE_NETLIST) SIM_OUT=build/four_state/noumea_dle $(NETLIST_SIM)

# Show that the four-state simulation fails without a reset and on a time-out
four-state-selftest: dle_source-eco
	mkdir -p $(FOUR_STATE_SELFTEST)
	sed "s/\.A(rst_n)/.A(1'b1)/" $(SIM_SOURCE_NETLIST) > $(FOUR_STATE_SELFTEST)/no_reset.v
	grep -q "A(1'b1)" $(FOUR_STATE_SELFTEST)/no_reset.v
	! SIM_BENCH=four_state SIM_LEVEL=dle_source SIM_NETLIST=$(FOUR_STATE_SELFTEST)/no_reset.v \
	  SIM_OUT=$(FOUR_STATE_SELFTEST)/no_reset $(NETLIST_SIM) > $(FOUR_STATE_SELFTEST)/no_reset.log 2>&1
	grep -qE "ctrl_flag +unknown in .*FAIL" $(FOUR_STATE_SELFTEST)/no_reset.log
	! SIM_TIMEOUT=1 SIM_BENCH=four_state SIM_LEVEL=dle_source SIM_NETLIST=$(SIM_SOURCE_NETLIST) \
	  SIM_OUT=$(FOUR_STATE_SELFTEST)/time_out $(NETLIST_SIM) > $(FOUR_STATE_SELFTEST)/time_out.log 2>&1
	grep -q "four state: FAIL, time-out" $(FOUR_STATE_SELFTEST)/time_out.log
	@echo "four-state-selftest: the simulation failed on the broken netlist and the time-out, as it must"

# Show that the top's scan simulation fails when test_mode no longer bypasses the reset flops
scan-shift-top-selftest: noumea_dle-final dle_source-eco
	mkdir -p $(SCAN_SELFTEST)
	sed "s/\.A(test_mode)/.A(1'b0)/" $(SIM_TOP_NETLIST) > $(SCAN_SELFTEST)/no_bypass.v
	grep -q "A(1'b0)" $(SCAN_SELFTEST)/no_bypass.v
	! SIM_TOOL=$(SCAN_TOOL) SIM_BENCH=scan_shift SIM_LEVEL=noumea_dle SIM_NETLIST=$(SCAN_SELFTEST)/no_bypass.v \
	  SIM_SOURCE_NETLIST=$(SIM_SOURCE_NETLIST) SIM_OUT=$(SCAN_SELFTEST)/no_bypass $(NETLIST_SIM) \
	  > $(SCAN_SELFTEST)/no_bypass.log 2>&1
	grep -qE "chain (1[6-9]|20),.*FAIL" $(SCAN_SELFTEST)/no_bypass.log
	@echo "scan-shift-top-selftest: the simulation failed without the reset bypass, as it must"

# Flat timing across the hierarchy
FLAT_TIMING = build/flat_timing
SG13G2_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SG13G2_SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
FLAT_SLOW_LIBS = $(SG13G2_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SG13G2_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SG13G2_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
FLAT_FAST_LIBS = $(SG13G2_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SG13G2_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SG13G2_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
FLAT_LIMITS = FLAT_UNANNOTATED_MAX=0 FLAT_INSERTION_MAX=5.1 FLAT_SKEW_MAX=0.7

# Each corner reads the parasitics that the levels' sign-off runs extracted for it: maximum RC at
# slow and minimum RC at fast
FLAT_RUN_slow = slow_1p08V_125C
FLAT_RUN_fast = fast_1p32V_m40C
flat_spef = build/signoff/$(1)/parasitics/$(FLAT_RUN_$(2)).spef
FLAT_SOURCE_SPEFS = $(foreach corner,slow fast,$(call flat_spef,dle_source,$(corner)))
FLAT_TOP_SPEFS = $(FLAT_SOURCE_SPEFS) $(foreach corner,slow fast,$(call flat_spef,noumea_dle,$(corner)))
FLAT_SOURCE = FLAT_DESIGN=dle_source FLAT_NETLISTS=$(FLAT_TIMING)/dle_source.v \
  FLAT_SPEFS=". build/signoff/dle_source/parasitics/$$run.spef"
FLAT_TOP = FLAT_DESIGN=noumea_dle FLAT_NETLISTS="$(FLAT_TIMING)/noumea_dle.v $(FLAT_TIMING)/dle_source.v" \
  FLAT_SPEFS=". build/signoff/noumea_dle/parasitics/$$run.spef \
  $(foreach k,0 1 2 3,u_source$(k) build/signoff/dle_source/parasitics/$$run.spef)"

# Run both corners and both modes, one session each
flat_runs = @status=0; for corner in slow fast; do \
    libs="$(FLAT_SLOW_LIBS)"; run=$(FLAT_RUN_slow); \
    [ $$corner = fast ] && { libs="$(FLAT_FAST_LIBS)"; run=$(FLAT_RUN_fast); }; \
    for mode in func shift; do \
      $(1) $(FLAT_LIMITS) FLAT_CORNER=$$corner FLAT_LIBS="$$libs" FLAT_SDC=constraints/$(3)_$$mode.sdc \
        FLAT_ARRIVALS=$(FLAT_TIMING)/$(2)_$${corner}_$${mode}_clk.txt sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_TIMING)/$(2)_$${corner}_$$mode.log 2>&1 || status=1; \
      grep "^flat_timing:" $(FLAT_TIMING)/$(2)_$${corner}_$$mode.log | grep -v "no parasitics at"; \
    done; \
  done; exit $$status

# Write each level's netlist with its antenna diodes
$(FLAT_TIMING)/dle_source.v: $(DLE_SOURCE_SIGNED)/6_final.odb scripts/timing_netlist.tcl
	mkdir -p $(FLAT_TIMING)
	TIMING_NETLIST_DB=$< TIMING_NETLIST=$@ openroad -exit -no_init -no_splash -threads 2 scripts/timing_netlist.tcl

$(FLAT_TIMING)/noumea_dle.v: $(NOUMEA_DLE_SIGNED)/6_final.odb scripts/timing_netlist.tcl
	mkdir -p $(FLAT_TIMING)
	TIMING_NETLIST_DB=$< TIMING_NETLIST=$@ openroad -exit -no_init -no_splash -threads 2 scripts/timing_netlist.tcl

# The sign-off runs write the parasitics, so a missing SPEF stops the flat runs
$(FLAT_TOP_SPEFS):
	@echo "flat timing: FAIL, $@ is missing; run the level's sign-off first"; exit 1

.PHONY: flat-timing-source flat-timing flat-timing-selftest

# Time the routed partition alone
flat-timing-source: $(FLAT_TIMING)/dle_source.v $(FLAT_SOURCE_SPEFS)
	$(call flat_runs,$(FLAT_SOURCE),dle_source,dle_source)

# Time the top with the partition linked under u_source0 to u_source3
flat-timing: $(FLAT_TIMING)/noumea_dle.v $(FLAT_TIMING)/dle_source.v $(FLAT_TOP_SPEFS)
	$(call flat_runs,$(FLAT_TOP),noumea_dle,noumea_dle)

# Show that the script fails on a SPEF path that matches nothing and on a tight skew target
flat-timing-selftest: $(FLAT_TIMING)/dle_source.v $(FLAT_SOURCE_SPEFS)
	run=$(FLAT_RUN_slow); ! $(FLAT_SOURCE) $(FLAT_LIMITS) FLAT_CORNER=slow FLAT_LIBS="$(FLAT_SLOW_LIBS)" FLAT_SDC=constraints/dle_source_func.sdc \
	  FLAT_ARRIVALS=$(FLAT_TIMING)/selftest_clk.txt FLAT_SPEFS=". $(call flat_spef,dle_source,slow) u_source9 $(call flat_spef,dle_source,slow)" \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_TIMING)/selftest_path.log 2>&1
	grep "FAIL read_spef -path u_source9" $(FLAT_TIMING)/selftest_path.log
	run=$(FLAT_RUN_slow); ! $(FLAT_SOURCE) $(FLAT_LIMITS) FLAT_SKEW_MAX=0.3 FLAT_CORNER=slow FLAT_LIBS="$(FLAT_SLOW_LIBS)" \
	  FLAT_SDC=constraints/dle_source_func.sdc FLAT_ARRIVALS=$(FLAT_TIMING)/selftest_clk.txt \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_TIMING)/selftest_skew.log 2>&1
	grep "FAIL skew/" $(FLAT_TIMING)/selftest_skew.log
	grep -v "set_output_delay" constraints/dle_source_func.sdc > $(FLAT_TIMING)/selftest_func.sdc
	run=$(FLAT_RUN_slow); ! $(FLAT_SOURCE) $(FLAT_LIMITS) FLAT_CORNER=slow FLAT_LIBS="$(FLAT_SLOW_LIBS)" \
	  FLAT_SDC=$(FLAT_TIMING)/selftest_func.sdc FLAT_ARRIVALS=$(FLAT_TIMING)/selftest_clk.txt \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_TIMING)/selftest_constrained.log 2>&1
	grep "FAIL constrained" $(FLAT_TIMING)/selftest_constrained.log
	@echo "flat-timing-selftest: the script failed on all three bad inputs, as it must"

# Static IR drop and current density maps at 1.25 times the sustained power
# Each instance takes the power that the level's sign-off run measured on the workload.
IR_MAPS = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 2 -exit scripts/ir_maps.tcl
IR_MAPS_DIR ?= build/ir_maps
DLE_SOURCE_IR_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
NOUMEA_DLE_IR_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(CURDIR)/build/dle_source/abstract_final/dle_source_typ.lib
IR_TOP_DB ?= $(NOUMEA_DLE_SIGNED)/6_final.odb
IR_TOP_POWER ?= build/signoff/noumea_dle/power/instances.tsv
IR_SOURCE_DB ?= $(DLE_SOURCE_SIGNED)/6_final.odb
IR_SOURCE_POWER ?= build/signoff/dle_source/power/instances.tsv
IR_TOP = IR_LEVEL=top IR_DB=$(IR_TOP_DB) IR_PARTITION_FIGURES=$(IR_MAPS_DIR)/dle_source/figures.txt \
	IR_POWER=$(IR_TOP_POWER) IR_LIBS="$(NOUMEA_DLE_IR_LIBS)"
IR_FLAT = IR_LEVEL=flat IR_DB=$(IR_TOP_DB) IR_POWER=$(IR_TOP_POWER) \
	IR_PARTITION_DB=$(IR_SOURCE_DB) IR_PARTITION_POWER=$(IR_SOURCE_POWER) \
	IR_LEFS=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Solve the nets of the flat grid in two sessions at once, one net each
ir_flat_runs = status=0; pids=; \
  for net in VDD VSS; do \
    $(IR_FLAT) IR_NETS=$$net IR_OUT=$(1) $(IR_MAPS) > $(1)_$$net.log 2>&1 & pids="$$pids $$!"; \
  done; \
  for pid in $$pids; do wait $$pid || status=1; done; \
  grep -h "^ir_maps: \(FAIL\|PASS\|pass drop\|pass density\|net \|VDD \|VSS \|.* (.* s, peak\)" $(1)_VDD.log $(1)_VSS.log; \
  exit $$status

# Rebuild only the grid of a routed top, to judge a grid change with the flat maps
# before a full run: make grid-rebuild GRID_DB=... then make ir-maps-flat IR_TOP_DB=build/grid/grid.odb
GRID_DB ?= $(NOUMEA_DLE_RESULTS)/6_final.odb
.PHONY: grid-rebuild
grid-rebuild:
	mkdir -p build/grid
	set -o pipefail; TOP_FLOW=$(CURDIR)/flow/noumea_dle GRID_DB=$(GRID_DB) GRID_OUT=build/grid/grid.odb \
	  openroad -no_init -threads 4 -exit scripts/grid_rebuild.tcl 2>&1 | tee build/grid/rebuild.log

.PHONY: ir-maps ir-maps-source ir-maps-top ir-maps-flat ir-maps-selftest
ir-maps: ir-maps-source ir-maps-top ir-maps-flat

ir-maps-source: dle_source-eco
	mkdir -p $(IR_MAPS_DIR)
	set -o pipefail; IR_LEVEL=partition IR_DB=$(IR_SOURCE_DB) IR_OUT=$(IR_MAPS_DIR)/dle_source \
	  IR_POWER=$(IR_SOURCE_POWER) IR_LIBS="$(DLE_SOURCE_IR_LIBS)" \
	  $(IR_MAPS) 2>&1 | tee $(IR_MAPS_DIR)/dle_source.log

ir-maps-top: ir-maps-source noumea_dle-final
	set -o pipefail; $(IR_TOP) IR_OUT=$(IR_MAPS_DIR)/noumea_dle $(IR_MAPS) 2>&1 | tee $(IR_MAPS_DIR)/noumea_dle.log

# Judge drop and current density on the top with each partition's whole grid and cells in place
ir-maps-flat: dle_source-eco noumea_dle-final
	mkdir -p $(IR_MAPS_DIR)
	@$(call ir_flat_runs,$(IR_MAPS_DIR)/flat)

# Show that the maps fail on a source that lies on no landing pad, on a partition that the top
# does not feed and on a current-density limit that no grid meets
ir-maps-selftest: ir-maps-source dle_source-eco noumea_dle-final
	mkdir -p $(IR_MAPS_DIR)
	printf 'VDD 2440.32 1220.16 60\nVSS 2440.32 1220.16 60\n' > $(IR_MAPS_DIR)/bad_sources.txt
	! $(IR_TOP) IR_OUT=$(IR_MAPS_DIR)/selftest IR_SOURCES=$(IR_MAPS_DIR)/bad_sources.txt \
	  $(IR_MAPS) > $(IR_MAPS_DIR)/selftest.log 2>&1
	grep -q "FAIL sources/VDD" $(IR_MAPS_DIR)/selftest.log
	BREAK_DB=$(IR_TOP_DB) BREAK_INST=u_source1 BREAK_OUT=$(IR_MAPS_DIR)/unfed.odb \
	  openroad -no_init -threads 1 -exit scripts/break_grid.tcl
	! $(IR_FLAT) IR_DB=$(IR_MAPS_DIR)/unfed.odb IR_NETS=VDD IR_OUT=$(IR_MAPS_DIR)/selftest_unfed \
	  $(IR_MAPS) > $(IR_MAPS_DIR)/selftest_unfed.log 2>&1
	grep -q "FAIL feeds/VDD,u_source1" $(IR_MAPS_DIR)/selftest_unfed.log
	! $(IR_FLAT) IR_NETS=VDD IR_DENSITY_FRACTION=0.01 IR_OUT=$(IR_MAPS_DIR)/selftest_limit \
	  $(IR_MAPS) > $(IR_MAPS_DIR)/selftest_limit.log 2>&1
	grep -q "FAIL density/VDD,TopMetal1" $(IR_MAPS_DIR)/selftest_limit.log
	@echo "ir-maps-selftest: the maps failed on a source off the pads, an unfed partition and a tight limit, as they must"

# Antennas at the partitions' edges, with the kit's antenna deck made strict
# The kit's deck passes a gate whose driver only a higher metal joins, and sign-off does not
# see the partitions' inputs through their abstract, so the deck is rerun on the top's GDS with
# every diode counted only where it sits on the net. Its copy is written at run time.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-strict
antenna-strict: $(NOUMEA_DLE_SIGNED)/6_final.gds
	mkdir -p build/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > build/antenna/strict.drc
	klayout -b -r build/antenna/strict.drc -rd input=$(NOUMEA_DLE_SIGNED)/6_final.gds -rd topcell=noumea_dle \
	  -rd report=$(CURDIR)/build/antenna/noumea_dle.lyrdb > build/antenna/noumea_dle.log 2>&1
	$(PYTHON) scripts/antenna_count.py build/antenna/noumea_dle.lyrdb

# Show that the count fails on a report whose worst gate is raised above the tolerated ratio
.PHONY: antenna-strict-selftest
antenna-strict-selftest:
	sed '0,/\[#sum_m1_m3\] float: [0-9.]*/s//[#sum_m1_m3] float: 300.0/' build/antenna/noumea_dle.lyrdb \
	  > build/antenna/selftest.lyrdb
	! $(PYTHON) scripts/antenna_count.py build/antenna/selftest.lyrdb > build/antenna/selftest.log
	grep -q "antenna_strict: FAIL" build/antenna/selftest.log
	@echo "antenna-strict-selftest: the count failed on a gate at ratio 300, as it must"

# Hand-off views of both levels: GDS, abstract LEF, Liberty, netlist, SPEF and constraints
# The partition's Liberty is its views target's. Parasitics and constraints are the sign-off
# runs' own, and each level's Liberty is written from them, one corner to a session.
HANDOFF ?= build/handoff
HANDOFF_SOURCE_VIEWS ?= $(DLE_SOURCE_BUILD)/abstract_final
HANDOFF_SOURCE_SIGNOFF ?= build/signoff/dle_source
HANDOFF_TOP_SIGNOFF ?= build/signoff/noumea_dle
HANDOFF_SOURCE_ODB = $(DLE_SOURCE_SIGNED)/6_final.odb
HANDOFF_TOP_ODB = $(NOUMEA_DLE_SIGNED)/6_final.odb
HANDOFF_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_PADS = N10 N50 N90 S30 S70

# Supply pins of the kit's cells and SRAMs and of the partition, which a timer can't link
HANDOFF_SUPPLY_PINS = VDD VSS VDD! VSS! VDDARRAY!
HANDOFF_STEP = scripts/handoff_step.sh $(HANDOFF)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

# Corner names in the sign-off and in the kit's libraries
HANDOFF_RUN_slow = slow_1p08V_125C
HANDOFF_RUN_typ = typ_1p20V_25C
HANDOFF_RUN_fast = fast_1p32V_m40C
HANDOFF_SRAM_slow = slow_1p08V_125C
HANDOFF_SRAM_typ = typ_1p20V_25C
HANDOFF_SRAM_fast = fast_1p32V_m55C
handoff_libs = $(SG13G2_LIB)/sg13g2_stdcell_$(HANDOFF_RUN_$(1)).lib \
  $(SG13G2_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_$(HANDOFF_SRAM_$(1)).lib \
  $(SG13G2_SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_$(HANDOFF_SRAM_$(1)).lib

# Copy a level's parasitics and constraints at one corner from its sign-off run
define handoff_signoff_views
	$(HANDOFF_STEP) $(1)/$(1)_$(3).spef -- cp $(2)/parasitics/$(HANDOFF_RUN_$(3)).spef $(HANDOFF)/$(1)/$(1)_$(3).spef
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_STEP) $(1)/$(1)_$(mode)_$(3).sdc -- \
	  cp $(2)/timing/$(mode)/$(HANDOFF_RUN_$(3))/effective.sdc $(HANDOFF)/$(1)/$(1)_$(mode)_$(3).sdc &&) true

endef

# Write the top's Liberty at one corner, with the partition's view of that corner
define handoff_top_liberty
	$(HANDOFF_STEP) noumea_dle/noumea_dle_$(1).lib -- env HANDOFF_CORNER=$(1) HANDOFF_CELL=noumea_dle \
	  HANDOFF_LIBS="$(call handoff_libs,$(1)) $(HANDOFF)/dle_source/dle_source_$(1).lib" HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_SPEF=$(HANDOFF)/noumea_dle/noumea_dle_$(1).spef HANDOFF_SDC=constraints/noumea_dle_func.sdc \
	  HANDOFF_LIBERTY=$(HANDOFF)/noumea_dle/noumea_dle_$(1).lib $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl

endef

.PHONY: handoff handoff-views handoff-check handoff-selftest
handoff: handoff-views
	HANDOFF_SHOW=1 $(HANDOFF_STEP) logs/check -- $(HANDOFF_CHECK)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)

handoff-views: dle_source-final-views-current noumea_dle-final
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/noumea_dle $(HANDOFF)/dle_source

	# Layouts, the top's with the four partitions merged
	$(HANDOFF_STEP) noumea_dle/noumea_dle.gds -- cp $(NOUMEA_DLE_SIGNED)/6_final.gds $(HANDOFF)/noumea_dle/noumea_dle.gds
	$(HANDOFF_STEP) dle_source/dle_source.gds -- cp $(DLE_SOURCE_SIGNED)/6_final.gds $(HANDOFF)/dle_source/dle_source.gds

	# Abstracts with antenna figures
	$(HANDOFF_STEP) noumea_dle/noumea_dle.lef -- env HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_LEF=$(HANDOFF)/noumea_dle/noumea_dle.lef $(HANDOFF_OPENROAD) flow/noumea_dle/abstract.tcl
	$(HANDOFF_STEP) dle_source/dle_source.lef -- cp $(HANDOFF_SOURCE_VIEWS)/dle_source.lef $(HANDOFF)/dle_source/dle_source.lef
	$(HANDOFF_STEP) noumea_dle/noumea_dle.lef -- env HANDOFF_ODB=$(HANDOFF_TOP_ODB) HANDOFF_LEF=$(HANDOFF)/noumea_dle/noumea_dle.lef \
	  openroad -python -no_init -no_splash -threads 2 scripts/handoff_antenna.py
	$(HANDOFF_STEP) dle_source/dle_source.lef -- env HANDOFF_ODB=$(HANDOFF_SOURCE_ODB) HANDOFF_LEF=$(HANDOFF)/dle_source/dle_source.lef \
	  openroad -python -no_init -no_splash -threads 2 scripts/handoff_antenna.py

	# Netlists with and without supply pins
	$(HANDOFF_STEP) noumea_dle/noumea_dle.v noumea_dle/noumea_dle.pg.v -- env HANDOFF_ODB=$(HANDOFF_TOP_ODB) \
	  HANDOFF_NETLIST=$(HANDOFF)/noumea_dle/noumea_dle.v HANDOFF_PG_NETLIST=$(HANDOFF)/noumea_dle/noumea_dle.pg.v \
	  $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl
	$(HANDOFF_STEP) dle_source/dle_source.v dle_source/dle_source.pg.v -- env HANDOFF_ODB=$(HANDOFF_SOURCE_ODB) \
	  HANDOFF_NETLIST=$(HANDOFF)/dle_source/dle_source.v HANDOFF_PG_NETLIST=$(HANDOFF)/dle_source/dle_source.pg.v \
	  $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl

	# Parasitics and constraints of each corner, as the sign-off runs read them
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff_views,noumea_dle,$(HANDOFF_TOP_SIGNOFF),$(corner)))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff_views,dle_source,$(HANDOFF_SOURCE_SIGNOFF),$(corner)))

	# Liberty of each corner
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_STEP) dle_source/dle_source_$(corner).lib -- \
	  cp $(HANDOFF_SOURCE_VIEWS)/dle_source_$(corner).lib $(HANDOFF)/dle_source/dle_source_$(corner).lib &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_liberty,$(corner)))

# Read every view back, each in a session of its own
HANDOFF_CHECK = $(PYTHON) scripts/handoff_check.py $(HANDOFF) \
  --top noumea_dle:$(HANDOFF_TOP_ODB):$(HANDOFF_TOP_SIGNOFF) \
  --partition dle_source:$(HANDOFF_SOURCE_ODB):$(HANDOFF_SOURCE_SIGNOFF) --partition-views $(HANDOFF_SOURCE_VIEWS) \
  --tech-lef $(HANDOFF_TECH_LEF) --modes $(HANDOFF_MODES) --pads "$(HANDOFF_PADS)" --partitions 4 \
  --supply-pins "$(HANDOFF_SUPPLY_PINS)" \
  $(foreach corner,$(HANDOFF_CORNERS),--libs "$(corner):$(HANDOFF_RUN_$(corner)):$(call handoff_libs,$(corner))")

handoff-check:
	HANDOFF_SHOW=1 $(HANDOFF_STEP) logs/check -- $(HANDOFF_CHECK)

# Show that the check fails on a missing view and on a Liberty that repeats another corner
HANDOFF_SELFTEST ?= build/handoff_selftest
handoff-selftest:
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	cp -r $(HANDOFF)/noumea_dle $(HANDOFF)/dle_source $(HANDOFF_SELFTEST)/
	rm $(HANDOFF_SELFTEST)/dle_source/dle_source_typ.spef
	! $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_SELFTEST) > $(HANDOFF_SELFTEST)/missing.log 2>&1
	grep -q "FAIL views .*missing dle_source/dle_source_typ.spef" $(HANDOFF_SELFTEST)/missing.log
	cp $(HANDOFF)/dle_source/dle_source_typ.spef $(HANDOFF_SELFTEST)/dle_source/
	sed -e 's/noumea_dle_slow/noumea_dle_fast/' -e 's/nom_voltage .*/nom_voltage : 1.32;/' \
	  -e 's/nom_temperature .*/nom_temperature : -40.0;/' $(HANDOFF)/noumea_dle/noumea_dle_slow.lib \
	  > $(HANDOFF_SELFTEST)/noumea_dle/noumea_dle_fast.lib
	! $(MAKE) --no-print-directory handoff-check HANDOFF=$(HANDOFF_SELFTEST) > $(HANDOFF_SELFTEST)/corner.log 2>&1
	grep -q "FAIL liberty/corners" $(HANDOFF_SELFTEST)/logs/check/noumea_dle_abstract.log
	grep -q "FAIL output/noumea_dle" $(HANDOFF_SELFTEST)/logs/check/noumea_dle_liberty_fast.log
	@echo "handoff-selftest: the check failed on the missing view and on the slow arcs in the fast view, as it must"

# Print the current through each landing pad in the top's sign-off IR analysis
# The pads of a net must carry the analysis' whole current within 1%.
.PHONY: handoff-pad-currents handoff-pad-currents-selftest
handoff-pad-currents:
	$(PYTHON) scripts/handoff_pad_currents.py --lef $(HANDOFF)/noumea_dle/noumea_dle.lef --ir $(HANDOFF_TOP_SIGNOFF)/ir --scale 1.25

# Show that the sum fails against a total power that the pads do not carry
PAD_SELFTEST = build/pad_currents_selftest
handoff-pad-currents-selftest:
	rm -rf $(PAD_SELFTEST) && mkdir -p $(PAD_SELFTEST)
	for net in VDD VSS; do \
	  ln -s $(abspath $(HANDOFF_TOP_SIGNOFF))/ir/$$net.current.csv $(PAD_SELFTEST)/$$net.current.csv && \
	  cp $(HANDOFF_TOP_SIGNOFF)/ir/$$net.tcl $(PAD_SELFTEST)/ && \
	  sed 's/^Total power *: .*/Total power      : 9.99e-01 W/' $(HANDOFF_TOP_SIGNOFF)/ir/$$net.log > $(PAD_SELFTEST)/$$net.log || exit 1; \
	done
	! $(PYTHON) scripts/handoff_pad_currents.py --lef $(HANDOFF)/noumea_dle/noumea_dle.lef --ir $(PAD_SELFTEST) > $(PAD_SELFTEST)/run.log
	grep -q "FAIL VDD, the pads carry" $(PAD_SELFTEST)/run.log
	@echo "handoff-pad-currents-selftest: the sum failed against a total that the pads do not carry, as it must"

# Short excerpts of the sign-off and flat timing reports, for the run records
TIMING_EXCERPTS ?= runs/timing
.PHONY: timing-excerpts
timing-excerpts:
	$(PYTHON) scripts/timing_excerpts.py --out $(TIMING_EXCERPTS) \
	  --signoff dle_source=$(HANDOFF_SOURCE_SIGNOFF) --signoff noumea_dle=$(HANDOFF_TOP_SIGNOFF) \
	  --flat $(FLAT_TIMING) --flat-level noumea_dle=$(HANDOFF_TOP_ODB) \
	  --corners slow=$(HANDOFF_RUN_slow) fast=$(HANDOFF_RUN_fast) --modes $(HANDOFF_MODES)

# Timing ECO on the routed top
# Sign-off's extraction of the routed top (variant base) feeds the repair, and its extraction
# of the result (variant eco) the check after it. The repair session times the func mode; the
# shift mode's hold misses found before it reach it as lists of pins. It also puts a diode
# beside each top gate that a partition drives. The stage fails on a routing violation, and
# on a worst slack or an endpoint, of either mode at any corner, that is worse than before.
NOUMEA_DLE_ECO = $(NOUMEA_DLE_BUILD)/results/ihp-sg13g2/noumea_dle/eco
NOUMEA_DLE_ECO_SIGNOFF = $(CURDIR)/build/signoff/noumea_dle.eco
noumea_dle_eco_run = $(NOUMEA_DLE_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/noumea_dle/$(1).tcl \
  RUN_LOG_NAME_STEM=$(2) run

# Time both modes of a database, the three corners of a mode in sessions of their own
noumea_dle_eco_check = status=0; \
  for mode in func shift; do \
    pids=; \
    for corner in slow typ fast; do \
      ECO_CHECK_DB=$(1)/6_final.odb ECO_CHECK_PARASITICS=$(NOUMEA_DLE_ECO_SIGNOFF)/$(2)/parasitics \
        ECO_CHECK_MODE=$$mode ECO_CHECK_CORNER=$$corner $(3) \
        ECO_CHECK_FIGURES=$(NOUMEA_DLE_ECO_SIGNOFF)/$(2)_$${mode}_$$corner.txt \
        $(call noumea_dle_eco_run,eco_check,6_eco_check_$(2)_$${mode}_$$corner) NUM_CORES=1 > /dev/null 2>&1 & \
      pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid || status=1; done; \
  done; \
  grep -h "noumea_dle eco check" $(NOUMEA_DLE_BUILD)/logs/ihp-sg13g2/noumea_dle/eco/6_eco_check_$(2)_*.log; \
  exit $$status

# A round that leaves a shift-mode hold miss which met before (the clock balance can delay a
# reset synchroniser's clock, whose reset pin the func mode does not time for hold) is followed
# by another round on its result, which reads that round's misses; at most three rounds.
NOUMEA_DLE_ECO_ROUNDS = 3
.PHONY: noumea_dle-eco
noumea_dle-eco: noumea_dle-final
	rm -rf $(NOUMEA_DLE_ECO) $(NOUMEA_DLE_ECO_SIGNOFF) $(NOUMEA_DLE_BUILD)/logs/ihp-sg13g2/noumea_dle/eco
	$(SIGNOFF) run signoff/noumea_dle.toml -D variant=base -j $(THREADS) --only parasitics \
	  --out $(NOUMEA_DLE_ECO_SIGNOFF)/before
	@$(call noumea_dle_eco_check,$(NOUMEA_DLE_RESULTS),before,)
	@source=$(NOUMEA_DLE_RESULTS); last=before; \
	for round in $$(seq 1 $(NOUMEA_DLE_ECO_ROUNDS)); do \
	  echo "noumea_dle eco: round $$round on $$source"; \
	  ECO_ROUND=$$round ECO_SOURCE=$$source ECO_PARASITICS=$(NOUMEA_DLE_ECO_SIGNOFF)/$$last/parasitics \
	    ECO_SHIFT_MISSES="$$(for corner in slow typ fast; do echo $(NOUMEA_DLE_ECO_SIGNOFF)/$${last}_shift_$$corner.txt; done)" \
	    $(call noumea_dle_eco_run,eco,6_0_eco_$$round) || exit 1; \
	  if [ -f $(NOUMEA_DLE_ECO)/6_1_fill.odb ]; then $(NOUMEA_DLE_ORFS) FLOW_VARIANT=eco do-6_report do-gds || exit 1; fi; \
	  last=round$$round; \
	  $(SIGNOFF) run signoff/noumea_dle.toml -D variant=eco -j $(THREADS) --only parasitics \
	    --out $(NOUMEA_DLE_ECO_SIGNOFF)/$$last || exit 1; \
	  if ($(call noumea_dle_eco_check,$(NOUMEA_DLE_ECO),$${last},ECO_CHECK_BEFORE=$(NOUMEA_DLE_ECO_SIGNOFF)/before_$${mode}_$$corner.txt)); then \
	    echo "noumea_dle eco: round $$round leaves no timing worse than before the ECO"; exit 0; \
	  fi; \
	  source=$(NOUMEA_DLE_ECO); \
	done; \
	echo "noumea_dle eco: FAIL, timing still worse than before the ECO after $(NOUMEA_DLE_ECO_ROUNDS) rounds"; exit 1

# Small copies of the layout pictures and flat maps, for runs/
.PHONY: runs-pictures
runs-pictures:
	convert build/noumea_dle/noumea_dle_routed.png -resize 1200x -colors 128 runs/noumea_dle_routed.png
	convert build/dle_source/dle_source_routed.png -resize 800x -colors 128 runs/dle_source_routed.png
	for map in VDD_drop VSS_drop VDD_density VSS_density; do \
	  convert build/ir_maps/flat/$$map.png -resize 1200x -colors 64 runs/noumea_dle_flat_$$map.png || exit 1; \
	done

# Rebuild every level to GDS, then run the sign-off and the own checks.
# The partition comes first, since the top reads its views and GDS, and the top's sign-off its
# verdict. Steps that read none of each other's results then run side by side, in four phases:
#   1. the partition to its signed-off database, views and picture;
#   2. the partition's sign-off run, then its own checks, beside the top's flow, ECO and picture;
#   3. the top's sign-off run, beside the top's own checks that read no sign-off result;
#   4. the checks that read the sign-off runs' results: maps, hand-off and pad currents.
# Each sub-make runs on with -k past a failure, and the target fails if any check or level failed.
SIGNOFF_SOURCE_RUN = $(SIGNOFF) run signoff/dle_source.toml -j $(THREADS) --record --out build/signoff/dle_source
SIGNOFF_TOP_RUN = $(SIGNOFF) run signoff/noumea_dle.toml -j $(THREADS) --record --out build/signoff/noumea_dle
SIGNOFF_SOURCE_CHECKS = check-floorplan-source scan-shift-source scan-shift-selftest four-state-source \
  four-state-selftest flat-timing-source flat-timing-selftest
SIGNOFF_TOP_CHECKS = check-floorplan-top scan-shift-top scan-shift-top-selftest four-state-top \
  antenna-strict antenna-strict-selftest
SIGNOFF_LAST_CHECKS = flat-timing ir-maps ir-maps-selftest handoff handoff-pad-currents handoff-pad-currents-selftest
SIGNOFF_LOGS = build/signoff_logs

.PHONY: signoff-source signoff-top
signoff-source: dle_source-final-views dle_source-picture
	-$(SIGNOFF_SOURCE_RUN)

signoff-top: signoff-source noumea_dle-eco noumea_dle-final-picture
	-$(SIGNOFF_TOP_RUN)

# Run a step in the background with its own log, and record its status
# $(1) is the step's name, $(2) its command.
signoff_step = { ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$(1).status; }
signoff_wait = wait; for step in $(1); do \
	  echo "signoff: $$step exit $$(cat $(SIGNOFF_LOGS)/$$step.status), log $(SIGNOFF_LOGS)/$$step.log"; \
	done

signoff:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: phase 1, the partition"
	$(MAKE) --no-print-directory dle_source-final-views dle_source-picture
	@echo "signoff: phase 2, the partition's sign-off and own checks beside the top's flow and ECO"
	$(call signoff_step,source_run,$(SIGNOFF_SOURCE_RUN); \
	  $(MAKE) --no-print-directory -k $(SIGNOFF_SOURCE_CHECKS)) & \
	$(call signoff_step,top_flow,$(MAKE) --no-print-directory noumea_dle-eco noumea_dle-final-picture) & \
	$(call signoff_wait,source_run top_flow)
	@[ "$$(cat $(SIGNOFF_LOGS)/top_flow.status)" = 0 ] || { echo "signoff: the top's flow or ECO failed"; exit 1; }
	@echo "signoff: phase 3, the top's sign-off beside its own checks"
	$(call signoff_step,top_run,$(SIGNOFF_TOP_RUN)) & \
	$(call signoff_step,top_checks,$(MAKE) --no-print-directory -k $(SIGNOFF_TOP_CHECKS)) & \
	$(call signoff_wait,top_run top_checks)
	@echo "signoff: phase 4, the checks that read the sign-off runs"
	$(call signoff_step,last_checks,$(MAKE) --no-print-directory -k $(SIGNOFF_LAST_CHECKS)); \
	$(call signoff_wait,last_checks)
	@status=0; \
	for step in source_run top_checks last_checks; do \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$step.status)" = 0 ] || { echo "signoff: $$step failed, see $(SIGNOFF_LOGS)/$$step.log"; status=1; }; \
	done; \
	for level in dle_source noumea_dle; do \
	  verdict=$$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" build/signoff/$$level/report.json) || verdict=missing; \
	  echo "signoff: $$level $$verdict"; [ "$$verdict" = PASS ] || status=1; \
	done; \
	[ $$status = 0 ] || echo "signoff: an own check or a level failed, see above"; \
	exit $$status
