# dle_source partition

DLE_SOURCE_CONFIG := $(CURDIR)/flow/dle_source/config.mk
DLE_SOURCE_BUILD := $(CURDIR)/build/dle_source
DLE_SOURCE_RESULTS := $(DLE_SOURCE_BUILD)/results/ihp-sg13g2/dle_source/base
DLE_SOURCE_ORFS = $(FLOW_MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(DLE_SOURCE_CONFIG) WORK_HOME=$(DLE_SOURCE_BUILD) NUM_CORES=4

# Flow inputs, judged by content
# Scripts that only read the finished database are left out, so that editing them reruns no flow.
DLE_SOURCE_STAMPS = $(DLE_SOURCE_BUILD)/stamps
DLE_SOURCE_AFTER_FLOW = eco.tcl views.tcl abstract_antenna.tcl check_abstract.py review.tcl picture.tcl
DLE_SOURCE_INPUTS = rtl/source rtl/common constraints \
	$(filter-out $(addprefix flow/dle_source/,$(DLE_SOURCE_AFTER_FLOW)),$(wildcard flow/dle_source/*))
DLE_SOURCE_FINAL = $(DLE_SOURCE_RESULTS)/6_final.odb $(DLE_SOURCE_RESULTS)/6_final.gds

# The ECO writes the signed-off partition as the eco variant of the flow
DLE_SOURCE_SIGNED := $(DLE_SOURCE_BUILD)/results/ihp-sg13g2/dle_source/eco

.PHONY: dle_source-synth dle_source-floorplan dle_source-place

dle_source-synth:
	$(DLE_SOURCE_ORFS) synth

dle_source-floorplan: dle_source-synth
	$(DLE_SOURCE_ORFS) floorplan

dle_source-place:
	@$(call stamped_flow,dle_source,place,$(DLE_SOURCE_STAMPS),$(DLE_SOURCE_INPUTS),$(DLE_SOURCE_RESULTS)/3_place.odb,$(DLE_SOURCE_ORFS) place,)

# Clock tree, routing and GDS, continuing from the placed database
.PHONY: dle_source-cts dle_source-route dle_source-final

dle_source-cts: dle_source-place
	$(DLE_SOURCE_ORFS) cts

dle_source-route: dle_source-cts
	$(DLE_SOURCE_ORFS) route

dle_source-final:
	@$(call stamped_flow,dle_source,final,$(DLE_SOURCE_STAMPS),$(DLE_SOURCE_INPUTS),$(DLE_SOURCE_FINAL),$(DLE_SOURCE_ORFS) finish,$(DLE_SOURCE_INPUTS))

# Timing and slew ECO on the routed partition
# Sign-off's extraction of the routed partition (variant base) feeds the repair, which writes
# the eco variant; the partition's whole sign-off then reads that. The stage runs only when the
# routed partition, the ECO script or the constraints changed since its last complete run.
DLE_SOURCE_ECO_SIGNOFF = $(CURDIR)/build/signoff/dle_source.eco
DLE_SOURCE_ECO_INPUTS = $(DLE_SOURCE_FINAL) flow/dle_source/eco.tcl constraints/dle_source_func.sdc
DLE_SOURCE_SIGNED_FILES = $(addprefix $(DLE_SOURCE_SIGNED)/,6_final.odb 6_final.gds 6_final.v)

.PHONY: dle_source-eco
dle_source-eco: dle_source-final
	@hash=$$($(INPUT_STAMP) $(DLE_SOURCE_ECO_INPUTS)) || exit 1; \
	if [ "$$(cat $(DLE_SOURCE_STAMPS)/eco.sha256 2>/dev/null)" = "$$hash" ] && ls $(DLE_SOURCE_SIGNED_FILES) > /dev/null 2>&1; then \
	  echo "dle_source: ECO inputs unchanged since its last complete run, signed-off database kept"; \
	else \
	  set -x; rm -rf $(DLE_SOURCE_SIGNED) $(DLE_SOURCE_ECO_SIGNOFF) $(DLE_SOURCE_STAMPS)/eco.sha256 \
	    $(DLE_SOURCE_BUILD)/logs/ihp-sg13g2/dle_source/eco $(DLE_SOURCE_BUILD)/reports/ihp-sg13g2/dle_source/eco && \
	  $(SIGNOFF) run signoff/dle_source.toml -D variant=base -j $(THREADS) --only parasitics \
	    --out $(DLE_SOURCE_ECO_SIGNOFF)/before && \
	  ECO_SOURCE=$(DLE_SOURCE_RESULTS) ECO_PARASITICS=$(DLE_SOURCE_ECO_SIGNOFF)/before/parasitics \
	    $(DLE_SOURCE_ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/dle_source/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run && \
	  { [ ! -f $(DLE_SOURCE_SIGNED)/6_1_fill.odb ] || $(DLE_SOURCE_ORFS) FLOW_VARIANT=eco do-6_report do-gds; } && \
	  ls $(DLE_SOURCE_SIGNED_FILES) && echo $$hash > $(DLE_SOURCE_STAMPS)/eco.sha256; \
	fi

# Liberty by corner, one corner a session
DLE_SOURCE_SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
DLE_SOURCE_TYP_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
DLE_SOURCE_FAST_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
DLE_SOURCE_TOOL_ENV = DLE_ROOT=$(CURDIR) DLE_FLOW=$(CURDIR)/flow/dle_source FLOW_HOME=$(FLOW_HOME) \
	DLE_REVIEW_RESULTS=$(DLE_SOURCE_RESULTS)

# Review of the placed partition at the slow corner
.PHONY: dle_source-review
dle_source-review: dle_source-place
	set -o pipefail; $(DLE_SOURCE_TOOL_ENV) DLE_REVIEW_LIBS="$(DLE_SOURCE_SLOW_LIBS)" \
	DLE_REVIEW_REPORTS=$(DLE_SOURCE_BUILD)/review \
	openroad -no_init -threads 4 -exit flow/dle_source/review.tcl 2>&1 | tee $(DLE_SOURCE_BUILD)/review.log

# Timing views and abstract of the placed partition
# Each corner gets its own session, since with several corners loaded every view takes the
# slow corner's clock to output.
.PHONY: dle_source-views
dle_source-views: dle_source-place
	for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(DLE_SOURCE_SLOW_LIBS)" ;; \
	    typ) libs="$(DLE_SOURCE_TYP_LIBS)" ;; \
	    fast) libs="$(DLE_SOURCE_FAST_LIBS)" ;; \
	  esac; \
	  $(DLE_SOURCE_TOOL_ENV) DLE_VIEW_CORNER=$$corner DLE_VIEW_LIBS="$$libs" \
	  DLE_VIEW_ODB=$(DLE_SOURCE_RESULTS)/3_place.odb DLE_VIEW_DIR=$(DLE_SOURCE_BUILD)/abstract \
	  openroad -no_init -threads 4 -exit flow/dle_source/views.tcl \
	    > $(DLE_SOURCE_BUILD)/views_$$corner.log 2>&1 || exit 1; \
	done

# Sign-off's parasitics of the routed partition, one SPEF a corner
DLE_SOURCE_PARASITICS = $(DLE_SOURCE_BUILD)/parasitics_run
DLE_SOURCE_CELL_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
DLE_SOURCE_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: dle_source-parasitics
dle_source-parasitics: dle_source-eco
	$(SIGNOFF) run signoff/dle_source.toml -j $(THREADS) --only parasitics --out $(DLE_SOURCE_PARASITICS)
	ls $(DLE_SOURCE_PARASITICS)/parasitics/{slow_1p08V_125C,typ_1p20V_25C,fast_1p32V_m40C}.spef

# Timing views and abstract of the routed partition, on sign-off's parasitics
# Each session checks its view's clock tree path against the arrival that it measures at the
# registers, and the abstract is read back to check its antenna areas.
dle_source_final_view = (for corner in slow typ fast; do \
	  case $$corner in \
	    slow) libs="$(DLE_SOURCE_SLOW_LIBS)"; spef=slow_1p08V_125C ;; \
	    typ) libs="$(DLE_SOURCE_TYP_LIBS)"; spef=typ_1p20V_25C ;; \
	    fast) libs="$(DLE_SOURCE_FAST_LIBS)"; spef=fast_1p32V_m40C ;; \
	  esac; \
	  $(DLE_SOURCE_TOOL_ENV) DLE_VIEW_CORNER=$$corner DLE_VIEW_LIBS="$$libs" \
	  DLE_VIEW_ODB=$(DLE_SOURCE_SIGNED)/6_final.odb DLE_VIEW_DIR=$(DLE_SOURCE_BUILD)/abstract_final \
	  DLE_VIEW_SPEF=$(DLE_SOURCE_PARASITICS)/parasitics/$$spef.spef DLE_VIEW_CELL_LEFS="$(DLE_SOURCE_CELL_LEFS)" \
	  DLE_VIEW_SIGNOFF_REPORT=$(CURDIR)/build/signoff/dle_source/report.json $(1) \
	  openroad -no_init -threads 4 -exit flow/dle_source/views.tcl > $(2)_$$corner.log 2>&1; \
	  status=$$?; grep "^dle_source:" $(2)_$$corner.log; [ $$status = 0 ] || exit 1; \
	done)

# Inputs and results of the routed partition's views
DLE_SOURCE_VIEW_INPUTS = $(DLE_SOURCE_SIGNED)/6_final.odb \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(DLE_SOURCE_PARASITICS)/parasitics/$(corner).spef) \
	flow/dle_source/views.tcl scripts/view_margins.tcl flow/dle_source/abstract_antenna.tcl constraints/dle_source_func.sdc
DLE_SOURCE_FINAL_VIEWS = $(addprefix $(DLE_SOURCE_BUILD)/abstract_final/, \
	dle_source.lef dle_source_slow.lib dle_source_typ.lib dle_source_fast.lib)

.PHONY: dle_source-final-views dle_source-final-views-current dle_source-final-views-selftest
dle_source-final-views: dle_source-parasitics
	rm -f $(DLE_SOURCE_STAMPS)/views.sha256
	$(call dle_source_final_view,,$(DLE_SOURCE_BUILD)/final_views)
	CHECK_TECH_LEF=$(DLE_SOURCE_TECH_LEF) CHECK_LEF=$(DLE_SOURCE_BUILD)/abstract_final/dle_source.lef \
	  openroad -python -no_init -exit flow/dle_source/check_abstract.py
	mkdir -p $(DLE_SOURCE_STAMPS)
	$(INPUT_STAMP) $(DLE_SOURCE_VIEW_INPUTS) > $(DLE_SOURCE_STAMPS)/views.sha256

# Make the views only when their inputs changed since they were written
# Readers of the views use this target, so that they start no extraction on a signed-off partition.
dle_source-final-views-current: dle_source-eco
	@if [ "$$(cat $(DLE_SOURCE_STAMPS)/views.sha256 2>/dev/null)" = "$$($(INPUT_STAMP) $(DLE_SOURCE_VIEW_INPUTS) 2>/dev/null)" ] \
	  && ls $(DLE_SOURCE_FINAL_VIEWS) > /dev/null 2>&1; then \
	  echo "dle_source: view inputs unchanged since the views were written, views kept"; \
	else \
	  $(MAKE) --no-print-directory dle_source-final-views; \
	fi

# Show that the checks fail on a view whose clock tree path is 0.2 ns short and on an abstract
# without antenna areas
DLE_SOURCE_VIEW_SELFTEST = $(DLE_SOURCE_BUILD)/views_selftest
dle_source-final-views-selftest:
	mkdir -p $(DLE_SOURCE_VIEW_SELFTEST)
	for corner in slow typ fast; do \
	  awk '/max_clock_tree_path/ { count = 2 } count && /values\(/ { match($$0, /[-0-9.]+/); \
	    sub(/[-0-9.]+/, sprintf("%.5f", substr($$0, RSTART, RLENGTH) - 0.2)); count-- } { print }' \
	    $(DLE_SOURCE_BUILD)/abstract_final/dle_source_$$corner.lib > $(DLE_SOURCE_VIEW_SELFTEST)/dle_source_$$corner.lib; \
	done
	! $(call dle_source_final_view,DLE_VIEW_CHECK=$(DLE_SOURCE_VIEW_SELFTEST)/dle_source_$$corner.lib,$(DLE_SOURCE_VIEW_SELFTEST)/short)
	grep -q "FAIL view/slow" $(DLE_SOURCE_VIEW_SELFTEST)/short_slow.log
	grep -v "ANTENNA" $(DLE_SOURCE_BUILD)/abstract_final/dle_source.lef > $(DLE_SOURCE_VIEW_SELFTEST)/no_antenna.lef
	! CHECK_TECH_LEF=$(DLE_SOURCE_TECH_LEF) CHECK_LEF=$(DLE_SOURCE_VIEW_SELFTEST)/no_antenna.lef \
	  openroad -python -no_init -exit flow/dle_source/check_abstract.py > $(DLE_SOURCE_VIEW_SELFTEST)/no_antenna.log 2>&1
	grep -q "check abstract: FAIL" $(DLE_SOURCE_VIEW_SELFTEST)/no_antenna.log
	@echo "dle_source-final-views-selftest: the checks failed on the short view and the bare abstract, as they must"

# Picture of the routed partition
.PHONY: dle_source-picture
dle_source-picture: dle_source-eco
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(DLE_SOURCE_SIGNED)/6_final.odb \
	PICTURE_FILE=$(DLE_SOURCE_BUILD)/dle_source_routed.png \
	openroad -no_init -threads 4 -exit flow/dle_source/picture.tcl > $(DLE_SOURCE_BUILD)/picture.log 2>&1
