BUILD_DIR  ?= build/aegaeon_dgs
NUM_CORES  ?= 6
CPUS       ?=
SIGNOFF    ?= signoff

PROJECT    := $(CURDIR)
WORK       := $(abspath $(BUILD_DIR))
RESULTS    := $(WORK)/results/asap7/aegaeon_dgs/base
LOGS       := $(WORK)/logs/asap7/aegaeon_dgs/base
REPORTS    := $(WORK)/reports/asap7/aegaeon_dgs/base
PIN        := $(if $(CPUS),taskset -c $(CPUS))

export CONSTRAINTS_DIR := $(CURDIR)/constraints
export FLOW_SDC        := $(CURDIR)/flow/flow.sdc

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS, so the
# full list is given on the command line.
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Synthesis maps to LVT alone, so that SLVT stays a choice of timing repair
# and its share can be held within the plan's 15%.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL

# The flow's own steps must run one at a time, also when make signoff runs
# its two halves side by side.
ORFS        = $(PIN) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
              DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(WORK) \
              NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
              $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')
OPENROAD    = $(PIN) openroad -no_splash -threads $(NUM_CORES) -exit

# From the clock tree on, the flow times and repairs the slow and the fast
# corner (libraries in flow/cts.mk).
ORFS_CORNERS = $(ORFS) CORNERS='slow fast'

RTL_FILES      = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))
# The flow reads flow.sdc and what it sources, never the sign-off modes' own files.
SDC_FILES      = $(addprefix constraints/,clocks.sdc boundary.sdc pixel_stream.sdc ring.sdc scan.sdc resets.sdc crossings.sdc) flow/flow.sdc
FLOORPLAN_TCL  = flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl
PLACE_TCL      = flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/supplies.tcl
CTS_TCL        = flow/cts_pre.tcl flow/cts_post.tcl flow/stage_timing.tcl
GRT_TCL        = flow/grt_pre.tcl flow/grt_post.tcl flow/stage_timing.tcl
FINAL_TCL      = flow/final_pre.tcl flow/final_post.tcl flow/stage_timing.tcl

.PHONY: all synth floorplan place cts grt route final gds fix eco eco-list eco-list-bad views views-eco routed-image check-floorplan check-floorplan-bad early reports clean build-dir \
        ci ci-function ci-flow bench mutants model-test

all: place check-floorplan

# Build folder
# build is a symlink to a shared cache on the team's machines and may be
# missing or dangling on a clean checkout.
build-dir:
	@if [ ! -d build ]; then \
	  if [ -L build ]; then mkdir -p "$$(readlink build)"; else mkdir -p build; fi; \
	fi
	@mkdir -p $(WORK)

# STAGE INPUTS
# Each stage is redone when the content of its inputs changes, not their
# dates, so that a fresh checkout keeps a build folder that is still valid.
# A stamp holds the hashes of a stage's own inputs and is rewritten only when
# they change.
STAMPS = $(WORK)/stamps

# Each make writes its own temporary file, so that two makes run side by side
# never mix their writes into one stamp.
define stage_stamp
$(STAMPS)/$(1).sha: FORCE | build-dir
	@mkdir -p $(STAMPS)
	@new=$$@.$$$$$$$$.new; sha1sum $(2) > $$$$new; echo '$(3)' >> $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "stage inputs changed: $(1)"; fi
endef

$(eval $(call stage_stamp,synth,$(RTL_FILES) flow/config.mk flow/synth.mk flow/synth_names.tcl,$(SYNTH_DONT_USE)))
$(eval $(call stage_stamp,sdc,$(SDC_FILES)))
$(eval $(call stage_stamp,floorplan,flow/floorplan.mk $(FLOORPLAN_TCL),$(DONT_USE)))
$(eval $(call stage_stamp,place,flow/place.mk $(PLACE_TCL) flow/place_gate.tcl))
$(eval $(call stage_stamp,cts,flow/cts.mk $(CTS_TCL)))
$(eval $(call stage_stamp,grt,flow/route.mk $(GRT_TCL)))
$(eval $(call stage_stamp,route,flow/route.mk))
$(eval $(call stage_stamp,final,$(FINAL_TCL)))
$(eval $(call stage_stamp,fix,flow/fix.tcl))

.PHONY: FORCE
FORCE:

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.sha | build-dir
	$(ORFS) clean_synth
	$(ORFS) synth DONT_USE_CELLS='$(SYNTH_DONT_USE)'
	ODB=$(RESULTS)/1_synth.odb $(OPENROAD) scripts/cells_by_unit.tcl | tee $(REPORTS)/synth_cells_by_unit.txt

# A change of constraints alone reloads the netlist with them.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v $(STAMPS)/sdc.sha
	cp flow/flow.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# FLOORPLAN
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha
	$(ORFS) do-floorplan

# PLACEMENT
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-place
	ODB=$@ $(OPENROAD) flow/place_gate.tcl > $(REPORTS)/place_gate.txt 2>&1 || \
	  { cat $(REPORTS)/place_gate.txt; mv $@ $(RESULTS)/3_place-gate-failed.odb; exit 1; }
	cat $(REPORTS)/place_gate.txt

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS_CORNERS) do-cts

# ROUTING
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(ORFS_CORNERS) do-grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.sha
	$(ORFS_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# FINAL REPORT AND GDS
final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS_CORNERS) do-finish

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS_CORNERS) do-gds

# FIX ON THE ROUTED DATABASE
# The last violations of the routed database are mended by an ECO round in a
# flow variant of its own, whose final report and GDS the flow writes as usual.
FIX_RESULTS = $(WORK)/results/asap7/aegaeon_dgs/fix
ORFS_FIX    = $(ORFS_CORNERS) FLOW_VARIANT=fix

fix: $(FIX_RESULTS)/6_final.gds

$(FIX_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(STAMPS)/fix.sha
	rm -rf $(FIX_RESULTS)
	mkdir -p $(FIX_RESULTS)
	cp $(RESULTS)/6_final.odb $(FIX_RESULTS)/6_0_fix_in.odb
	cp $(RESULTS)/6_final.sdc $(FIX_RESULTS)/6_0_fix_in.sdc
	cp $(RESULTS)/6_final.spef $(FIX_RESULTS)/6_0_fix_in.spef
	$(ORFS_FIX) run RUN_SCRIPT=$(PROJECT)/flow/fix.tcl RUN_LOG_NAME_STEM=6_0_fix
	test -f $@
	cp $(RESULTS)/6_final.sdc $(FIX_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(FIX_RESULTS)/6_final.sdc

# The fix stage's final report first touches up setup and hold on the extracted database
# (flow/fix_touch.tcl, which also sources the base's hook).
# The extraction that it reads runs first, in a session that writes no database.
$(eval $(call stage_stamp,fix_touch,flow/fix_extract.tcl flow/fix_touch.tcl flow/final_pre.tcl))

$(FIX_RESULTS)/6_final.odb: $(FIX_RESULTS)/6_1_fill.odb $(STAMPS)/fix_touch.sha
	$(ORFS_FIX) run RUN_SCRIPT=$(PROJECT)/flow/fix_extract.tcl RUN_LOG_NAME_STEM=6_1_extract
	test -f $(FIX_RESULTS)/6_1_touch.spef
	$(ORFS_FIX) PRE_FINAL_REPORT_TCL=$(PROJECT)/flow/fix_touch.tcl do-6_report

$(FIX_RESULTS)/6_final.gds: $(FIX_RESULTS)/6_final.odb
	$(ORFS_FIX) do-gds

# 900 MHZ TIMING ECO
# Rounds of changes on the signed-off routed database at 1,111 ps, in a flow
# variant of their own. The frozen design's scripts and build stay as they are.
ECO_RESULTS = $(WORK)/results/asap7/aegaeon_dgs/eco900
ECO_REPORTS = $(WORK)/reports/asap7/aegaeon_dgs/eco900
ORFS_ECO    = $(ORFS_CORNERS) FLOW_VARIANT=eco900

$(eval $(call stage_stamp,eco,eco/vt_swap.tcl eco/apply_swaps.tcl eco/flow_900.sdc))

eco: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory eco-list

$(ECO_RESULTS)/6_1_fill.odb: $(FIX_RESULTS)/6_final.odb $(STAMPS)/eco.sha
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	cp $(FIX_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_eco_in.odb
	cp eco/flow_900.sdc $(ECO_RESULTS)/6_0_eco_in.sdc
	cp $(FIX_RESULTS)/6_final.spef $(ECO_RESULTS)/6_0_eco_in.spef
	$(ORFS_ECO) run RUN_SCRIPT=$(PROJECT)/eco/vt_swap.tcl RUN_LOG_NAME_STEM=6_0_eco
	IN=$(ECO_RESULTS)/6_0_eco_in.odb SWAPS=$(ECO_RESULTS)/eco_round1_swaps.txt OUT=$@ $(OPENROAD) eco/apply_swaps.tcl
	test -f $@
	mkdir -p $(ECO_REPORTS)
	cp $(ECO_RESULTS)/eco_round1_swaps.txt $(ECO_REPORTS)/eco_round1_instances.txt
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc

# The committed round list is a deliverable: a rebuilt round must equal it.
ECO_LIST = eco/round1_instances.txt

eco-list:
	sort $(ECO_RESULTS)/eco_round1_swaps.txt > $(ECO_REPORTS)/eco_round1_sorted.txt
	grep -v '^#' $(ECO_LIST) | diff $(ECO_REPORTS)/eco_round1_sorted.txt - > $(ECO_REPORTS)/eco_round1_diff.txt || \
	  { head -20 $(ECO_REPORTS)/eco_round1_diff.txt; echo "FAIL: the rebuilt ECO round differs from $(ECO_LIST)"; exit 1; }
	@echo "eco-list: $$(grep -vc '^#' $(ECO_LIST)) swaps equal $(ECO_LIST)"

# The same comparison against a spoiled list (one swap dropped, one cell
# changed) must fail.
eco-list-bad:
	tests/cases/eco_list_bad/spoil.sh $(ECO_LIST) $(WORK)/eco_list_bad.txt
	! $(MAKE) --no-print-directory eco-list ECO_LIST=$(WORK)/eco_list_bad.txt > $(WORK)/eco_list_bad.log 2>&1
	grep -q "FAIL: the rebuilt ECO round differs" $(WORK)/eco_list_bad.log
	cat $(WORK)/eco_list_bad.log

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS_ECO) do-gds

# HAND-OFF VIEWS
# Abstract, netlists, each mode's constraints at this layout's clock arrival,
# a timing model at the slow and the fast corner (one session each), and the
# GDS and the flow's SPEF, for the signed-off database (views) and the 900 MHz
# ECO (views-eco, whose mission mode reads the ECO's constraints). The SPEF of
# each corner is the level's sign-off run's, which make signoff leaves in
# place, and each mode is timed at each corner on the files that run read.
# The abstract and the models are then read back around a black-box wrapper.
VIEWS         = $(WORK)/views
VIEWS_ECO     = $(WORK)/views_eco
VIEW_OPENROAD = $(PIN) openroad -no_splash -threads 2 -exit

define write_views
	@for file in report.json layout/final.odb parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef; do \
	  [ -f $(4)/$$file ] || { echo "views: no $(4)/$$file, so run make signoff first"; exit 1; }; \
	done
	rm -rf $(2)
	mkdir -p $(2)
	ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef OUT=$(2) VIEW=layout $(OPENROAD) scripts/write_views.tcl
	for mode in func shift capture; do \
	  sdc_dir=$(PROJECT)/constraints; [ $$mode = func ] && sdc_dir=$(3); \
	  ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef OUT=$(2) SDC_DIR=$$sdc_dir VIEW=sdc MODE=$$mode LIBERTY_COPIES=$(4)/liberty $(OPENROAD) scripts/write_views.tcl > $(2)/sdc_$$mode.log 2>&1 || { tail $(2)/sdc_$$mode.log; exit 1; }; \
	done
	for corner in slow fast; do \
	  ODB=$(1)/6_final.odb SPEF=$(1)/6_final.spef OUT=$(2) SDC_DIR=$(3) VIEW=lib CORNER=$$corner LIBERTY_COPIES=$(4)/liberty $(OPENROAD) scripts/write_views.tcl > $(2)/lib_$$corner.log 2>&1 || { tail $(2)/lib_$$corner.log; exit 1; }; \
	done
	cp $(1)/6_final.gds $(2)/aegaeon_dgs.gds
	cp $(1)/6_final.spef $(2)/aegaeon_dgs_flow.spef
	for corner in SS TT FF; do cp $(4)/parasitics/$$corner.spef $(2)/aegaeon_dgs_$$corner.spef; done
	python3 scripts/view_timing.py --odb $(1)/6_final.odb --signoff $(4) --func-sdc $(3) --out $(2) --openroad '$(VIEW_OPENROAD)' --jobs 3
	for corner in slow fast; do \
	  report=$(2)/read_back_$$(echo $$corner | tr a-z A-Z).txt; \
	  VIEWS=$(2) CORNER=$$corner $(VIEW_OPENROAD) scripts/view_read_back.tcl > $$report 2>&1 || { grep "FAIL\|read-back" $$report; tail -3 $$report; exit 1; }; \
	  grep "read-back" $$report; \
	done
	ls -l $(2)
endef

views: fix
	$(call write_views,$(FIX_RESULTS),$(VIEWS),$(PROJECT)/constraints,$(SIGNOFF_OUT))

views-eco: eco
	$(call write_views,$(ECO_RESULTS),$(VIEWS_ECO),$(PROJECT)/eco/constraints,$(SIGNOFF_ECO_OUT))

# RELEASE
# One command from an empty build folder: both levels signed off with every own
# check, then the hand-off views of both revisions and the spoiled-view check.
# The steps run one after another, since the makes share the stage stamps.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory views-eco
	$(MAKE) --no-print-directory views-bad

# The read-back of spoiled copies of the views (a Liberty pin removed, a LEF
# pin renamed, the timing arcs of a data pin removed) must fail on each.
.PHONY: views-bad

views-bad:
	@[ -f $(VIEWS)/aegaeon_dgs_slow.lib ] || { echo "views-bad: no views in $(VIEWS), so run make views first"; exit 1; }
	rm -rf $(WORK)/views_bad
	VIEWS=$(VIEWS) OUT=$(WORK)/views_bad $(VIEW_OPENROAD) tests/cases/views_bad/spoil.tcl
	! VIEWS=$(WORK)/views_bad/pins CORNER=slow $(VIEW_OPENROAD) scripts/view_read_back.tcl > $(WORK)/views_bad.txt 2>&1
	! VIEWS=$(WORK)/views_bad/arcs CORNER=slow $(VIEW_OPENROAD) scripts/view_read_back.tcl >> $(WORK)/views_bad.txt 2>&1
	grep "FAIL\|read-back" $(WORK)/views_bad.txt
	while read -r failure; do grep -q "FAIL: .*$$failure" $(WORK)/views_bad.txt || { echo "not caught: $$failure"; exit 1; }; done < tests/cases/views_bad/expected.txt

# The picture in runs/ and the README
# The picture is drawn from the fix stage's GDS as it stands, without a
# prerequisite, so that a stale stage stamp never starts the flow for it.
routed-image:
	test -f $(FIX_RESULTS)/6_final.gds
	GDS=$(FIX_RESULTS)/6_final.gds LEF_DIR=$(FLOW_HOME)/platforms/asap7/lef IMAGE=runs/routed.png $(PIN) klayout -zz -r scripts/routed_image.py

reports: $(RESULTS)/3_place.odb
	ODB=$< $(OPENROAD) scripts/cells_by_unit.tcl | tee $(REPORTS)/place_cells_by_unit.txt
	ODB=$< CLK_PIX_PERIOD=1156 $(OPENROAD) scripts/placed_timing.tcl | tee $(REPORTS)/place_timing_1156.txt
	ODB=$< CLK_PIX_PERIOD=1111 $(OPENROAD) scripts/placed_timing.tcl | tee $(REPORTS)/place_timing_1111.txt
	ODB=$< BOXES=$(REPORTS)/place_outlines.txt $(OPENROAD) scripts/layout_image.tcl
	BOXES=$(REPORTS)/place_outlines.txt IMAGE=$(WORK)/aegaeon_dgs_placed.png klayout -zz -r scripts/layout_image.py
	scripts/stage_resources.sh $(LOGS) | tee $(REPORTS)/stage_resources.txt

# CHECKS
check-floorplan: $(RESULTS)/3_place.odb
	ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a spoiled copy (an SRAM in the north strip, a register
# file turned east, two north pins swapped, widened M7 straps) must fail on
# each of them.
check-floorplan-bad: $(RESULTS)/3_place.odb
	ODB=$< OUT=$(WORK)/floorplan_bad.odb $(OPENROAD) tests/cases/floorplan_bad/spoil.tcl
	cp $(RESULTS)/2_1_floorplan.odb $(WORK)/2_1_floorplan.odb
	! ODB=$(WORK)/floorplan_bad.odb $(OPENROAD) scripts/check_floorplan.tcl > $(WORK)/floorplan_bad.txt 2>&1
	cat $(WORK)/floorplan_bad.txt
	while read -r failure; do grep -q "FAIL: .*$$failure" $(WORK)/floorplan_bad.txt || { echo "not caught: $$failure"; exit 1; }; done < tests/cases/floorplan_bad/expected.txt

# The scan_en tree of a database of any stage: depth, buffers, insertion
# delay and slack at the slow corner.
SCAN_ENABLE_ODB    ?= $(RESULTS)/3_place.odb
SCAN_ENABLE_REPORT  = $(REPORTS)/scan_enable_$(basename $(notdir $(SCAN_ENABLE_ODB))).txt

.PHONY: scan-enable-report

scan-enable-report: | build-dir
	mkdir -p $(REPORTS)
	ODB=$(SCAN_ENABLE_ODB) MEASURE=tree $(OPENROAD) scripts/scan_enable_report.tcl > $(SCAN_ENABLE_REPORT) 2>&1 || { cat $(SCAN_ENABLE_REPORT); exit 1; }
	ODB=$(SCAN_ENABLE_ODB) MEASURE=slack $(OPENROAD) scripts/scan_enable_report.tcl >> $(SCAN_ENABLE_REPORT) 2>&1 || { cat $(SCAN_ENABLE_REPORT); exit 1; }
	grep -v "^\[" $(SCAN_ENABLE_REPORT)

early: $(RESULTS)/3_place.odb
	$(PIN) $(SIGNOFF) run signoff/aegaeon_dgs.toml -j $(NUM_CORES) --early $< --out $(WORK)/signoff_early

clean:
	rm -rf $(WORK)

# FUNCTION
# The bench against the model's cases, coverage and mutants, each run with its own output folder.
FUNCTION_CORES ?= 6

bench: | build-dir
	$(SIGNOFF) run signoff/aegaeon_dgs.toml --only lock,design,bench,coverage -j $(FUNCTION_CORES) --out build/ci/bench

# Seed 1 draws the numberless-close pass-by, the numbered-close flag and the
# tile builder's answer issue, which the default draw leaves out.
MUTANT_SEEDS ?= 1

mutants: | build-dir
	$(SIGNOFF) run signoff/aegaeon_dgs.toml --only mutants -j $(FUNCTION_CORES) --out build/ci/mutants
	for seed in $(MUTANT_SEEDS); do \
	  $(SIGNOFF) run signoff/aegaeon_dgs.toml --only mutants --seed $$seed -j $(FUNCTION_CORES) --out build/ci/mutants_seed$$seed || exit 1; \
	done

model-test:
	python3 model/test_model.py

# CONTINUOUS INTEGRATION
# The function checks and the flow through placement run side by side: make -j2.
ci-function: model-test bench mutants test-labels-256 test-labels-256-bars test-labels-128-bars

ci-flow: place check-floorplan check-floorplan-bad early

ci:
	$(MAKE) -j2 --no-print-directory ci-function ci-flow
	@echo "ci: 12 passed, 0 failed"

# OWN CHECKS
# Targets that the signoff command does not measure. Each -bad target runs its
# check on a spoiled input and must see it fail.
ODB        ?= $(FIX_RESULTS)/6_final.odb
SPEF       ?= $(if $(ESTIMATE),,$(FIX_RESULTS)/6_final.spef)
ESTIMATE   ?=
# Outputs of the ECO's own checks carry a prefix, so that both levels' stay apart.
CHECK_TAG  ?=

.PHONY: xcheck xcheck-bad figures figures-bad clock-report clock-report-bad signoff signoff-base signoff-eco

xcheck: $(RESULTS)/1_2_yosys.v
	OUT=$(WORK)/xcheck $(PIN) scripts/reset_xcheck.sh rtl
	OUT=$(WORK)/xcheck $(PIN) scripts/reset_xcheck.sh gates $<

xcheck-bad: | build-dir
	tests/cases/reset_xcheck_bad/spoil.sh $(WORK)/xcheck_bad
	! SOURCE_ROOT=$(WORK)/xcheck_bad OUT=$(WORK)/xcheck_bad/run $(PIN) scripts/reset_xcheck.sh rtl > $(WORK)/xcheck_bad.txt 2>&1
	cat $(WORK)/xcheck_bad.txt
	while read -r failure; do grep -q "$$failure" $(WORK)/xcheck_bad.txt || { echo "not caught: $$failure"; exit 1; }; done < tests/cases/reset_xcheck_bad/expected.txt

figures:
	ODB=$(ODB) START_ODB=$(RESULTS)/2_1_floorplan.odb $(OPENROAD) scripts/design_figures.tcl

figures-bad: $(RESULTS)/3_place.odb | build-dir
	ODB=$< START_ODB=$(RESULTS)/2_1_floorplan.odb OUT=$(WORK)/figures_bad.odb OUT_START=$(WORK)/figures_bad_start.odb \
	  $(OPENROAD) tests/cases/design_figures_bad/spoil.tcl
	! ODB=$(WORK)/figures_bad.odb START_ODB=$(WORK)/figures_bad_start.odb $(OPENROAD) scripts/design_figures.tcl > $(WORK)/figures_bad.txt 2>&1
	cat $(WORK)/figures_bad.txt
	while read -r failure; do grep -q "$$failure" $(WORK)/figures_bad.txt || { echo "not caught: $$failure"; exit 1; }; done < tests/cases/design_figures_bad/expected.txt

# One corner a session, so that each corner's views stay apart.
clock-report: | build-dir
	for corner in slow fast; do \
	  CORNER=$$corner ODB=$(ODB) SPEF=$(SPEF) ESTIMATE=$(ESTIMATE) $(OPENROAD) scripts/clock_report.tcl > $(WORK)/$(CHECK_TAG)clock_report_$$corner.txt 2>&1; \
	  code=$$?; grep -v STA-1212 $(WORK)/$(CHECK_TAG)clock_report_$$corner.txt; [ $$code -eq 0 ] || exit 1; \
	done

clock-report-bad: $(RESULTS)/5_1_grt.odb | build-dir
	! CORNER=slow ODB=$< SPEF= $(OPENROAD) scripts/clock_report.tcl > $(WORK)/clock_report_bad.txt 2>&1
	ODB=$< OUT=$(WORK)/clock_report_bad.odb $(OPENROAD) tests/cases/clock_report_bad/spoil.tcl
	! CORNER=slow ODB=$(WORK)/clock_report_bad.odb SPEF= ESTIMATE=1 $(OPENROAD) scripts/clock_report.tcl >> $(WORK)/clock_report_bad.txt 2>&1
	grep -v STA-1212 $(WORK)/clock_report_bad.txt
	while read -r failure; do grep -q "$$failure" $(WORK)/clock_report_bad.txt || { echo "not caught: $$failure"; exit 1; }; done < tests/cases/clock_report_bad/expected.txt

# The flow writes the chain report when it stitches the chains after
# placement; the check traces every chain through the ports of the final
# netlist.
SCAN_ODB    ?= $(FIX_RESULTS)/6_final.odb
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt

.PHONY: scan-shift scan-shift-bad

scan-shift:
	scripts/scan_shift.sh $(SCAN_ODB) $(SCAN_CHAINS) $(WORK)/$(CHECK_TAG)scan_shift

scan-shift-bad: $(RESULTS)/3_place.odb
	ODB=$< CHAINS=$(REPORTS)/scan_chains.txt OUT=$(WORK)/scan_bad.odb $(OPENROAD) tests/cases/scan_bad/spoil.tcl
	! scripts/scan_shift.sh $(WORK)/scan_bad.odb $(REPORTS)/scan_chains.txt $(WORK)/scan_bad > $(WORK)/scan_bad.txt 2>&1
	cat $(WORK)/scan_bad.txt
	while read -r chain; do grep -qE "^$$chain +.* FAIL" $(WORK)/scan_bad.txt || { echo "not caught: chain $$chain"; exit 1; }; done < tests/cases/scan_bad/expected.txt
	grep -q "^scan-shift: $$((16 - $$(wc -l < tests/cases/scan_bad/expected.txt))) passed," $(WORK)/scan_bad.txt

OWN_CHECKS     = scan-shift xcheck figures clock-report
OWN_CHECKS_BAD = scan-shift-bad xcheck-bad figures-bad clock-report-bad

# SIGN-OFF
# The command and every own check run on the signed-off database and on the
# 900 MHz ECO, whatever one of them gives, and the target fails unless both
# verdicts are SIGNOFF PASS and every own check passed.
SIGNOFF_OUT     = $(WORK)/signoff
SIGNOFF_ECO_OUT = $(WORK)/signoff_eco
ECO_CHECK_VARS  = ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef SCAN_ODB=$(ECO_RESULTS)/6_final.odb CHECK_TAG=eco_
OWN_CHECKS_ECO  = scan-shift figures clock-report eco-list-bad

# The base level's checks run while the ECO round is built, and each level's
# own checks follow its sign-off run: make -j2 on the two halves.
signoff:
	@mkdir -p $(WORK)/own_checks
	-$(MAKE) --no-print-directory -j2 signoff-base signoff-eco
	@failed=$$(cat $(WORK)/own_checks/failed_base $(WORK)/own_checks/failed_eco 2>/dev/null | awk '{s += $$1} END {print s + 0}'); \
	[ -f $(WORK)/own_checks/failed_base ] && [ -f $(WORK)/own_checks/failed_eco ] || { echo "own checks did not run"; failed=$$((failed + 1)); }; \
	cat $(WORK)/own_checks/summary_base $(WORK)/own_checks/summary_eco 2>/dev/null; \
	verdict=$$(tail -1 $(WORK)/signoff.log 2>/dev/null); \
	verdict_eco=$$(tail -1 $(WORK)/signoff_eco.log 2>/dev/null); \
	echo "signoff: $$verdict"; \
	echo "signoff (eco): $$verdict_eco"; \
	echo "own checks: $$failed failed"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) false;; esac && \
	case "$$verdict_eco" in "SIGNOFF PASS"*) ;; *) false;; esac && \
	[ $$failed -eq 0 ]

signoff-base: fix
	@mkdir -p $(WORK)/own_checks
	@rm -f $(WORK)/own_checks/failed_base $(WORK)/own_checks/summary_base
	-$(PIN) $(SIGNOFF) run signoff/aegaeon_dgs.toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) > $(WORK)/signoff.log 2>&1
	@failed=0; \
	for check in $(OWN_CHECKS) $(OWN_CHECKS_BAD); do \
	  if $(MAKE) --no-print-directory $$check > $(WORK)/own_checks/$$check.log 2>&1; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "own check $$check: $$result" >> $(WORK)/own_checks/summary_base; \
	done; \
	echo $$failed > $(WORK)/own_checks/failed_base

signoff-eco: eco
	@mkdir -p $(WORK)/own_checks
	@rm -f $(WORK)/own_checks/failed_eco $(WORK)/own_checks/summary_eco
	-$(PIN) $(SIGNOFF) run signoff/aegaeon_dgs_eco.toml -j $(NUM_CORES) --out $(SIGNOFF_ECO_OUT) > $(WORK)/signoff_eco.log 2>&1
	@failed=0; \
	for check in $(OWN_CHECKS_ECO); do \
	  if $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) > $(WORK)/own_checks/eco_$$check.log 2>&1; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  echo "own check $$check (eco): $$result" >> $(WORK)/own_checks/summary_eco; \
	done; \
	echo $$failed > $(WORK)/own_checks/failed_eco

# FULL-SIZE TESTS
# The full frame and the two large regions of the design review, generated by
# the reference model and streamed through their own testbench, one case at a time.
LARGE_DIR   = build/large
LARGE_CASES = full_frame review_region comb_region specks_frame every_number
LARGE_CPUS ?= 12-14
LARGE_PIN   = taskset -c $(LARGE_CPUS)
LARGE_SIM   = $(LARGE_DIR)/obj/large_frame_tb
LARGE_TB    = tests/large/large_frame_tb.sv
LARGE_LIBS  = $(wildcard rtl/mem/*.v) tb/models/ICGx1_ASAP7_75t_L.v

.PHONY: test-large

$(LARGE_DIR)/cases/done: model/gen_cases.py model/dgs_model.py | build-dir
	rm -rf $(LARGE_DIR)/cases
	$(LARGE_PIN) python3 model/gen_cases.py --large $(LARGE_DIR)/cases
	touch $@

$(LARGE_SIM): $(LARGE_TB) $(RTL_FILES) $(LARGE_LIBS) design.json | build-dir
	$(LARGE_PIN) verilator --binary --timing -O3 --x-assign fast --timescale 1ns/1ps -Wno-fatal -j 3 \
	  --top-module large_frame_tb --Mdir $(LARGE_DIR)/obj -o large_frame_tb \
	  $(LARGE_TB) $(RTL_FILES) $(LARGE_LIBS) > $(LARGE_DIR)/verilator.log 2>&1 || { tail -20 $(LARGE_DIR)/verilator.log; exit 1; }

# Every case runs, and the target fails at the end if any of them failed.
test-large: $(LARGE_DIR)/cases/done $(LARGE_SIM)
	$(LARGE_PIN) python3 tests/large/region_leads.py $(addprefix $(LARGE_DIR)/cases/,$(LARGE_CASES))
	@failed=0; \
	for name in $(LARGE_CASES); do \
	  start=$$(date +%s%N); \
	  $(LARGE_PIN) $(LARGE_SIM) +case=$(LARGE_DIR)/cases/$$name > $(LARGE_DIR)/$$name.log 2>&1; code=$$?; \
	  end=$$(date +%s%N); \
	  grep -E '^(frame|mismatch|tile|LARGE)' $(LARGE_DIR)/$$name.log; \
	  if [ $$code -eq 0 ] && grep -q '^LARGE PASS' $(LARGE_DIR)/$$name.log && ! grep -q 'LARGE FAIL' $(LARGE_DIR)/$$name.log; \
	  then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	  cycles=$$(sed -n 's/^LARGE SUMMARY.* \([0-9]*\) cycles$$/\1/p' $(LARGE_DIR)/$$name.log); \
	  echo "test-large $$name: $$result, $${cycles:-no} cycles, $$(( (end - start) / 1000000 )) ms wall"; \
	done; \
	echo "test-large: $$(( $(words $(LARGE_CASES)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# LABELS = 256
# The top at its largest label count, built on its own, runs the model's labels_256 case
# (tests/cases), rows of specks up to the label limit. The bench itself runs LABELS = 128.
LABELS_256_DIR = build/labels_256
LABELS_256_SIM = $(LABELS_256_DIR)/obj/large_frame_tb

.PHONY: test-labels-256

$(LABELS_256_SIM): $(LARGE_TB) $(RTL_FILES) $(LARGE_LIBS) design.json | build-dir
	mkdir -p $(LABELS_256_DIR)
	$(PIN) verilator --binary --timing -O3 --x-assign fast --timescale 1ns/1ps -Wno-fatal -j 3 -GLABELS=256 \
	  --top-module large_frame_tb --Mdir $(LABELS_256_DIR)/obj -o large_frame_tb \
	  $(LARGE_TB) $(RTL_FILES) $(LARGE_LIBS) > $(LABELS_256_DIR)/verilator.log 2>&1 || { tail -20 $(LABELS_256_DIR)/verilator.log; exit 1; }

test-labels-256: $(LABELS_256_SIM)
	$(PIN) $(LABELS_256_SIM) +case=tests/cases/labels_256 > $(LABELS_256_DIR)/labels_256.log 2>&1; code=$$?; \
	grep -E '^(frame|mismatch|tile|LARGE)' $(LABELS_256_DIR)/labels_256.log; \
	[ $$code -eq 0 ] && grep -q '^LARGE PASS' $(LABELS_256_DIR)/labels_256.log && ! grep -q 'LARGE FAIL' $(LABELS_256_DIR)/labels_256.log

# NUMBERED BARS
# Every label live in numbered bars, and one row of merges that link two numbers
# while 23 numbered bars close, at both ends of the LABELS range (both in CI).
# test-bars-mix runs the same bars with 60 to 250 of them closing instead. The
# model writes the cases into the build folder, since they are too large to keep
# in the repository.
LABELS_128_DIR = build/labels_128
LABELS_128_SIM = $(LABELS_128_DIR)/obj/large_frame_tb
BARS_DIR       = build/bars_cases

BARS_MIX_256 = labels_256_bars_c60 labels_256_bars_c120 labels_256_bars_c200 labels_256_bars_c250
BARS_MIX_128 = labels_128_bars_c60 labels_128_bars_c110

.PHONY: test-labels-256-bars test-labels-128-bars test-bars-mix

$(BARS_DIR)/%/done: model/gen_cases.py model/dgs_model.py | build-dir
	rm -rf $(BARS_DIR)/$*
	$(PIN) python3 model/gen_cases.py --out $(BARS_DIR) --only $*
	touch $@

test-labels-256-bars: $(LABELS_256_SIM) $(BARS_DIR)/labels_256_bars/done
	$(PIN) $(LABELS_256_SIM) +case=$(BARS_DIR)/labels_256_bars > $(LABELS_256_DIR)/labels_256_bars.log 2>&1; code=$$?; \
	grep -E '^(frame|mismatch|tile|LARGE)' $(LABELS_256_DIR)/labels_256_bars.log; \
	[ $$code -eq 0 ] && grep -q '^LARGE PASS' $(LABELS_256_DIR)/labels_256_bars.log && ! grep -q 'LARGE FAIL' $(LABELS_256_DIR)/labels_256_bars.log

$(LABELS_128_SIM): $(LARGE_TB) $(RTL_FILES) $(LARGE_LIBS) design.json | build-dir
	mkdir -p $(LABELS_128_DIR)
	$(PIN) verilator --binary --timing -O3 --x-assign fast --timescale 1ns/1ps -Wno-fatal -j 3 -GLABELS=128 \
	  --top-module large_frame_tb --Mdir $(LABELS_128_DIR)/obj -o large_frame_tb \
	  $(LARGE_TB) $(RTL_FILES) $(LARGE_LIBS) > $(LABELS_128_DIR)/verilator.log 2>&1 || { tail -20 $(LABELS_128_DIR)/verilator.log; exit 1; }

test-labels-128-bars: $(LABELS_128_SIM) $(BARS_DIR)/labels_128_bars/done
	$(PIN) $(LABELS_128_SIM) +case=$(BARS_DIR)/labels_128_bars > $(LABELS_128_DIR)/labels_128_bars.log 2>&1; code=$$?; \
	grep -E '^(frame|mismatch|tile|LARGE)' $(LABELS_128_DIR)/labels_128_bars.log; \
	[ $$code -eq 0 ] && grep -q '^LARGE PASS' $(LABELS_128_DIR)/labels_128_bars.log && ! grep -q 'LARGE FAIL' $(LABELS_128_DIR)/labels_128_bars.log

test-bars-mix: $(LABELS_256_SIM) $(LABELS_128_SIM) $(foreach name,$(BARS_MIX_256) $(BARS_MIX_128),$(BARS_DIR)/$(name)/done)
	@failed=0; \
	for name in $(BARS_MIX_256) $(BARS_MIX_128); do \
	  case $$name in labels_256_*) sim=$(LABELS_256_SIM); dir=$(LABELS_256_DIR);; *) sim=$(LABELS_128_SIM); dir=$(LABELS_128_DIR);; esac; \
	  $(PIN) $$sim +case=$(BARS_DIR)/$$name > $$dir/$$name.log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -q '^LARGE PASS' $$dir/$$name.log && ! grep -q 'LARGE FAIL' $$dir/$$name.log; then \
	    echo "$$name: pass"; else echo "$$name: FAIL"; grep -E '^(frame|LARGE)' $$dir/$$name.log | head -5; failed=$$((failed + 1)); fi; \
	done; \
	echo "test-bars-mix: $$failed failed"; [ $$failed -eq 0 ]
