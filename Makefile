# pibc build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
PYTHON_EXE ?= python3

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME is not set)
endif

# RTL files from design.json, or RTL_FILES on the command line
ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INC := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
endif
endif
RTL_PATHS := $(foreach file,$(RTL_FILES),$(abspath $(file)))
RTL_INC_PATHS := $(foreach dir,$(RTL_INC),$(abspath $(dir)))

# Seven-metal platform
PLATFORM_DIR := $(BUILD)/platform/asap7
PLATFORM_STAMP := $(PLATFORM_DIR)/.derived

# Flow work area and stage databases
WORK := $(BUILD)/pibc
RESULTS := $(WORK)/results/asap7/pibc/base
OBJECTS := $(WORK)/objects/asap7/pibc/base
REPORTS := $(WORK)/reports/asap7/pibc/base
LOGS := $(WORK)/logs/asap7/pibc/base
SYNTH_DB := $(RESULTS)/1_synth.odb
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
GLOBAL_PLACE_DB := $(RESULTS)/3_3_place_gp.odb
PLACE_DB := $(RESULTS)/3_place.odb
UNITS_REPORT := $(LOGS)/1_3_units.log
PLACE_REPORT := $(LOGS)/3_6_report.log

# Flow stages take 8 threads, reports and checks 2. The flow's own make runs
# its steps in order (-j1), also under make -j. The platform overwrites
# DONT_USE_CELLS, so the list goes on the command line: DFFHQx4 and DFFLQx4
# have no scan twin.
FLOW_THREADS := 8
ROUTE_THREADS := 12
CHECK_THREADS := 2
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
export PIBC_ROOT := $(ROOT)
export PIBC_PLATFORM := $(PLATFORM_DIR)
export PIBC_RTL := $(RTL_PATHS)
export PIBC_INC := $(RTL_INC_PATHS)
export SIGNOFF_SDC_TCL := $(abspath $(dir $(realpath $(shell command -v signoff)))/../sdc.tcl)
FLOW := $(MAKE) --no-print-directory -j1 --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(WORK) \
  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS="$(DONT_USE)"
ORFS := $(FLOW) NUM_CORES=$(FLOW_THREADS)
ORFS_RUN := $(FLOW) NUM_CORES=$(CHECK_THREADS) run

SETUP := flow/config.mk
FLOORPLAN_SCRIPTS := flow/floorplan.mk flow/size.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/supply_pins.tcl flow/rc.tcl

.PHONY: platform synth floorplan place ci-flow check-flow-bad check-floorplan check-floorplan-bad check-gds check-gds-bad clean-flow

# Platform
platform: $(PLATFORM_STAMP)

$(PLATFORM_STAMP): scripts/derive_platform
	scripts/derive_platform $(PLATFORM_DIR)
	touch $@

# Synthesis, then cells and area by unit
synth: $(SYNTH_DB) $(UNITS_REPORT)

$(SYNTH_DB): $(PLATFORM_STAMP) $(RTL_PATHS) constraints/func.sdc $(SETUP) flow/synth.mk flow/synth_keep.tcl
	@if [ -z "$(RTL_FILES)" ]; then echo "synth: no RTL, neither design.json nor RTL_FILES"; exit 1; fi
	@test -f "$(SIGNOFF_SDC_TCL)" || { echo "synth: no sdc.tcl beside the signoff command"; exit 1; }
	$(ORFS) clean_synth
	$(ORFS) synth

$(UNITS_REPORT): $(SYNTH_DB) flow/report_units.tcl
	$(ORFS_RUN) RUN_SCRIPT=$(ROOT)/flow/report_units.tcl RUN_LOG_NAME_STEM=1_3_units

# Floorplan, macros, taps and power grid
floorplan: $(UNITS_REPORT) $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(SYNTH_DB) $(SETUP) $(FLOORPLAN_SCRIPTS)
	$(ORFS_RUN) RUN_SCRIPT=$(ROOT)/flow/size.tcl RUN_LOG_NAME_STEM=2_0_size
	$(ORFS) do-floorplan \
	  DIE_AREA="$$(sed -n 1p $(OBJECTS)/core_area.txt)" \
	  CORE_AREA="$$(sed -n 2p $(OBJECTS)/core_area.txt)"

# Global and detailed placement, then the timing report
place: $(UNITS_REPORT) $(PLACE_DB) $(PLACE_REPORT)

$(PLACE_DB): $(FLOORPLAN_DB) $(SETUP) flow/place.mk flow/scan_stitch.tcl flow/fanout.tcl flow/rc.tcl
	$(ORFS) do-place

$(PLACE_REPORT): $(PLACE_DB) flow/report_place.tcl
	$(ORFS_RUN) RUN_SCRIPT=$(ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_6_report

# Clock trees, routing, the final database and the GDS, timed at both
# corners from the tree on
CTS_DB := $(RESULTS)/4_cts.odb
GRT_DB := $(RESULTS)/5_1_grt.odb
ROUTE_DB := $(RESULTS)/5_route.odb
FINAL_DB := $(RESULTS)/6_final.odb
FINAL_GDS := $(RESULTS)/6_final.gds
LATE := $(ORFS) PIBC_CORNERS=1

.PHONY: cts grt route final gds
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

$(CTS_DB): $(PLACE_DB) flow/cts.mk flow/clock_prep.tcl flow/sram_clocks.tcl flow/gate_clone.tcl flow/clock.tcl flow/flow.sdc
	$(LATE) do-cts

$(GRT_DB): $(CTS_DB) flow/route.mk
	$(LATE) do-grt

# Wire parasitics: the placement estimate against sign-off's extraction on a
# routed database, at the fast corner (flow/rc.tcl says what came of it).
# RC_DB, RC_SDC and RC_SPEF name the final database, its constraints and
# sign-off's extracted SPEF of it.
RC_DB ?= $(FINAL_DB)
RC_SDC ?= $(RESULTS)/6_final.sdc
RC_SPEF ?= $(BUILD)/signoff/pibc/parasitics/FF.spef
RC_OUT := $(BUILD)/rc
.PHONY: rc-correlation
rc-correlation: flow/rc_probe.tcl scripts/rc_correlation
	PIBC_RC_DB=$(RC_DB) PIBC_RC_SDC=$(RC_SDC) PIBC_RC_SPEF=$(RC_SPEF) PIBC_RC_OUT=$(RC_OUT) \
	  $(ORFS_RUN) CORNER=BC RUN_SCRIPT=$(ROOT)/flow/rc_probe.tcl RUN_LOG_NAME_STEM=6_rc_probe
	$(PYTHON_EXE) scripts/rc_correlation $(RC_OUT) $(RC_SPEF) | tee $(RC_OUT)/correlation.txt

# Data slew, slack and clock insertion at global route, at each corner, with
# global route's estimate and with the fitted placement estimate
.PHONY: grt-report
grt-report: $(GRT_DB) flow/report_grt.tcl flow/rc.tcl
	for corner in WC TC BC; do \
	  $(ORFS_RUN) CORNER=$$corner RUN_SCRIPT=$(ROOT)/flow/report_grt.tcl RUN_LOG_NAME_STEM=5_4_report_$$corner || exit 1; \
	done
	grep -h '^report_grt:' $(LOGS)/5_4_report_WC.log $(LOGS)/5_4_report_TC.log $(LOGS)/5_4_report_BC.log

# Detailed routing takes 12 threads, the only stage that uses them all
$(ROUTE_DB): $(GRT_DB)
	$(LATE) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed ECO (flow/eco.tcl) runs inside the finish stage
$(FINAL_DB): $(ROUTE_DB) flow/eco.tcl
	$(LATE) do-finish

$(FINAL_GDS): $(FINAL_DB)
	$(LATE) do-gds

# CI: synthesis through global placement, then the checks. The checks read
# constraints, taps, pins and chains, not timing or congestion, so the CI
# placement is neither timing- nor routability-driven (3 min against 15).
ci-flow: $(FLOORPLAN_DB)
	$(ORFS) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	PIBC_CHECK_DB=$(GLOBAL_PLACE_DB) $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_flow RUN_LOG_NAME_STEM=3_3_check_flow
	PIBC_CHECK_DB=$(GLOBAL_PLACE_DB) $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan RUN_LOG_NAME_STEM=3_3_check_floorplan

# The flow check must fail on a spoiled copy of the globally placed design,
# with each fault found
check-flow-bad: $(FLOORPLAN_DB)
	test -f $(GLOBAL_PLACE_DB) || $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	PIBC_CHECK_DB=$(GLOBAL_PLACE_DB) PIBC_BAD_DB=$(BUILD)/tests/flow_bad/bad.odb PIBC_BAD_SDC=$(BUILD)/tests/flow_bad/bad.sdc \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/tests/cases/flow_bad/make_bad_flow.tcl RUN_LOG_NAME_STEM=test_make_bad_flow
	! PIBC_CHECK_DB=$(BUILD)/tests/flow_bad/bad.odb PIBC_CHECK_SDC=$(BUILD)/tests/flow_bad/bad.sdc \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_flow RUN_LOG_NAME_STEM=test_check_flow_bad
	scripts/expect_findings $(LOGS)/test_check_flow_bad.log "matches nothing" "unconstrained endpoints" \
	  "turned R90" "overlap" "power grid of VSS"

# Floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DB)
	PIBC_CHECK_DB=$(PLACE_DB) $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan RUN_LOG_NAME_STEM=3_7_check_floorplan

# The floorplan check must fail on a spoiled copy of the placed design, with
# each fault found
check-floorplan-bad: $(PLACE_DB)
	PIBC_BAD_DB=$(BUILD)/tests/floorplan_bad/bad.odb PIBC_CHECK_DB=$(PLACE_DB) \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/tests/cases/floorplan_bad/make_bad_floorplan.tcl RUN_LOG_NAME_STEM=test_make_bad_floorplan
	! PIBC_CHECK_DB=$(BUILD)/tests/floorplan_bad/bad.odb \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan RUN_LOG_NAME_STEM=test_check_floorplan_bad
	scripts/expect_findings $(LOGS)/test_check_floorplan_bad.log "from the west core edge" \
	  "turned R90" "no 2 um halo" "port clk is on the north edge" "is not a scan flop" \
	  "is broken after" "does not run from edge to edge"

# No shape on M8, M9, V7 or V8 in a GDS (GDS=path)
check-gds:
	@test -n "$(GDS)" || { echo "check-gds: give GDS=path"; exit 1; }
	$(PYTHON_EXE) scripts/check_gds_layers $(GDS)

# The GDS check must fail on a layout with a V7 cut and an M8 strap
check-gds-bad:
	$(PYTHON_EXE) tests/cases/gds_bad/make_bad_gds.py $(BUILD)/tests/gds_bad/bad.gds
	! $(PYTHON_EXE) scripts/check_gds_layers $(BUILD)/tests/gds_bad/bad.gds | tee $(BUILD)/tests/gds_bad/check.log
	scripts/expect_findings $(BUILD)/tests/gds_bad/check.log "shapes on V7" "shapes on M8"

# Scan shift through every chain of a netlist (NETLIST=path, by default the
# final netlist)
NETLIST ?= $(RESULTS)/6_final.v
SCAN_WORK := $(BUILD)/scan_shift

.PHONY: check-scan check-scan-bad
check-scan:
	scripts/scan_shift $(NETLIST) --jobs $(CHECK_THREADS) --work $(SCAN_WORK)/check

# The scan check must fail on a copy of the netlist with chain 2 cut and one
# flop of chain 5 held out of shift
check-scan-bad:
	$(PYTHON_EXE) tests/cases/scan_bad/make_bad_scan.py $(NETLIST) $(SCAN_WORK)/bad/bad.v
	! scripts/scan_shift $(SCAN_WORK)/bad/bad.v --jobs $(CHECK_THREADS) --work $(SCAN_WORK)/bad \
	  | tee $(SCAN_WORK)/bad/check.log
	scripts/expect_findings $(SCAN_WORK)/bad/check.log "chain 2 breaks after 999 flops" "chain 5: .* bits differ"

# Four-state simulation, no control output unknown after reset
.PHONY: check-xprop check-xprop-bad
check-xprop:
	scripts/xprop

# The four-state check must fail when the core reset is never asserted
check-xprop-bad:
	! scripts/xprop --no-core-reset
	scripts/expect_findings $(BUILD)/xprop/no_core_reset/xprop.log "FINDING m_axi_arvalid unknown" \
	  "FINDING desc_ready unknown" "FINDING clock gate u_ref_fetch_gate enable unknown"

# Clock tree skew and insertion delay on the final design with its SPEF, one
# corner to a session, collected in one table
FINAL_SPEF := $(RESULTS)/6_final.spef
CLOCK_CORNERS := slow fast typical
CLOCK_TABLE := $(REPORTS)/6_check_clock.csv

.PHONY: check-clock check-clock-bad check-targets check-targets-bad
check-clock: $(FINAL_DB)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  PIBC_CHECK_DB=$(FINAL_DB) PIBC_CHECK_SPEF=$(FINAL_SPEF) PIBC_CHECK_CORNER=$$corner \
	    $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_clock RUN_LOG_NAME_STEM=6_check_clock_$$corner || status=1; \
	done; \
	echo "corner,clk skew (ps),clk insertion (ps),pclk skew (ps),pclk insertion (ps),wires" > $(CLOCK_TABLE); \
	for corner in $(CLOCK_CORNERS); do \
	  grep "^check_clock: row $$corner," $(LOGS)/6_check_clock_$$corner.log | cut -d' ' -f3 >> $(CLOCK_TABLE) || status=1; \
	done; \
	cat $(CLOCK_TABLE); \
	exit $$status

# Timing of scan_en to every SE pin, and the clk flops that take D from pclk
# flops, on the final database at each corner
.PHONY: report-scan-timing
report-scan-timing: $(FINAL_DB)
	for corner in slow fast; do \
	  PIBC_REPORT_DB=$(FINAL_DB) PIBC_REPORT_SPEF=$(FINAL_SPEF) PIBC_REPORT_CORNER=$$corner \
	    $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/report_scan_timing RUN_LOG_NAME_STEM=6_scan_timing_$$corner || exit 1; \
	done

# Trial of a scan enable tree built by location, on the placed design. It is
# not part of the flow yet: the flow's layout keeps repair_design's buffers.
.PHONY: scan-enable-trial
scan-enable-trial: $(PLACE_DB)
	PIBC_TRIAL_DB=$(PLACE_DB) $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/flow/scan_enable_trial.tcl RUN_LOG_NAME_STEM=3_7_scan_enable_trial
	grep -E -A6 '^scan_enable_t' $(LOGS)/3_7_scan_enable_trial.log

# The clock check must fail on a copy of the final design with one register
# behind 20 buffers, whose nets the SPEF lacks
check-clock-bad: $(FINAL_DB)
	PIBC_CHECK_DB=$(FINAL_DB) PIBC_BAD_DB=$(BUILD)/tests/clock_bad/bad.odb \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/tests/cases/clock_bad/make_bad_clock.tcl RUN_LOG_NAME_STEM=test_make_bad_clock
	! PIBC_CHECK_DB=$(BUILD)/tests/clock_bad/bad.odb PIBC_CHECK_SPEF=$(FINAL_SPEF) PIBC_CHECK_CORNER=slow \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_clock RUN_LOG_NAME_STEM=test_check_clock_bad
	scripts/expect_findings $(LOGS)/test_check_clock_bad.log "FAIL clk skew" "FAIL clk insertion delay" \
	  "FAIL clk net bad_delay_19 has no wires"

# SLVT share and M6 and M7 strap share on the final design
check-targets: $(FINAL_DB)
	PIBC_CHECK_DB=$(FINAL_DB) $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_targets RUN_LOG_NAME_STEM=6_check_targets

# The target check must fail on a copy of the final design with half its
# LVT and RVT cells turned SLVT and twice the M6 straps
check-targets-bad: $(FINAL_DB)
	PIBC_CHECK_DB=$(FINAL_DB) PIBC_BAD_DB=$(BUILD)/tests/targets_bad/bad.odb \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/tests/cases/targets_bad/make_bad_targets.tcl RUN_LOG_NAME_STEM=test_make_bad_targets
	! PIBC_CHECK_DB=$(BUILD)/tests/targets_bad/bad.odb \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_targets RUN_LOG_NAME_STEM=test_check_targets_bad
	scripts/expect_findings $(LOGS)/test_check_targets_bad.log "FAIL SLVT cells" "FAIL M6 straps"

clean-flow:
	rm -rf $(WORK)

# Murphi models of the write-back ordering, outside CI
.PHONY: model ci ci-function ci-early
model:
	$(MAKE) -C model/murphi model BUILD=$(BUILD)/murphi

# Reference model, committed cases, bench, coverage and mutants. The goals
# wait for the full run, because the die area goal needs a layout.
FUNCTION_THREADS := 4

ci-function:
	python3 -m pytest model -q -p no:cacheprovider
	python3 model/gen_cases.py --check
	signoff run signoff/pibc.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_THREADS) --out $(BUILD)/signoff/ci-function

# Watermark ECO: the patched copy and its function checks, run by hand. The
# ECO script flow/watermark.mk works on release 1.2's routed database and is
# not part of this build (eco/README.rst).
include eco/eco.mk

# The bench at a given lane count (LANES=4 or 8), outside signoff
LANES ?= 4

.PHONY: bench
bench:
	scripts/bench_lanes $(LANES) $(BUILD)/bench-lanes$(LANES)

# Copy path latency, by a bench that watches the reference banks
include tb/latency.mk

# Constraints and taps on the globally placed design
ci-early: ci-flow
	signoff run signoff/pibc.toml --early $(GLOBAL_PLACE_DB) -j 8 --out $(BUILD)/signoff/ci-early

# The bench at 8 lanes, and the copy path latency at both lane counts with
# its check on a limit below the figure
.PHONY: ci-bench
ci-bench:
	scripts/bench_lanes 8 $(BUILD)/bench-lanes8
	$(MAKE) --no-print-directory check-latency check-latency-bad

# The test command of the README. The flow takes 8 threads and the function
# checks 4, side by side, and the last line counts the targets that passed.
CI_TARGETS := ci-function ci-early ci-bench check-gds-bad

ci:
	scripts/ci_targets $(CI_TARGETS)

# Supply feed points for the IR-drop check, from the floorplan's M7 straps.
# make power-sources rewrites the committed signoff/pibc.power.toml, and
# check-power-sources fails if the committed file differs from the floorplan.
POWER_SOURCES := signoff/pibc.power.toml

.PHONY: power-sources check-power-sources check-power-sources-bad
power-sources: $(FLOORPLAN_DB)
	PIBC_CHECK_DB=$(FLOORPLAN_DB) PIBC_POWER_SOURCES=$(ROOT)/$(POWER_SOURCES) \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/power_sources.tcl RUN_LOG_NAME_STEM=2_5_power_sources

check-power-sources: $(FLOORPLAN_DB)
	mkdir -p $(BUILD)/tests/power_sources
	PIBC_CHECK_DB=$(FLOORPLAN_DB) PIBC_POWER_SOURCES=$(BUILD)/tests/power_sources/pibc.power.toml \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/power_sources.tcl RUN_LOG_NAME_STEM=2_5_check_power_sources
	@diff -q $(POWER_SOURCES) $(BUILD)/tests/power_sources/pibc.power.toml > /dev/null || \
	  { echo "check-power-sources: FAIL $(POWER_SOURCES) differs from the floorplan's straps"; exit 1; }
	@echo "check-power-sources: $(POWER_SOURCES) matches the floorplan"

# The comparison must fail on feed points moved off their straps
check-power-sources-bad: $(FLOORPLAN_DB)
	mkdir -p $(BUILD)/tests/power_sources_bad
	sed 's/\["M7", \([0-9]*\)\./["M7", 1\1./' $(POWER_SOURCES) > $(BUILD)/tests/power_sources_bad/pibc.power.toml
	! $(MAKE) --no-print-directory check-power-sources POWER_SOURCES=$(BUILD)/tests/power_sources_bad/pibc.power.toml \
	  | tee $(BUILD)/tests/power_sources_bad/check.log
	scripts/expect_findings $(BUILD)/tests/power_sources_bad/check.log "differs from the floorplan"

# Hand-off views: GDS, abstract LEF, a timing model and the SPEF for each
# corner, the final netlist and the constraints of both modes. Each corner's
# model is written by an OpenROAD run of its own, since a run with several
# corners loaded gives the fast model the slow clock-to-output. ASAP7 has one
# set of extraction rules, so the three SPEF files hold the same extraction.
VIEWS := $(BUILD)/views
VIEWS_WORK := $(OBJECTS)/views
VIEW_CORNERS := slow typical fast
VIEW_FILES := pibc.gds pibc.lef pibc.v func.sdc shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),pibc_$(corner).lib pibc_$(corner).spef)

.PHONY: views check-views check-views-bad
views: $(FINAL_GDS)
	rm -rf $(VIEWS) $(VIEWS_WORK)
	mkdir -p $(VIEWS) $(VIEWS_WORK)
	for corner in $(VIEW_CORNERS); do \
	  PIBC_VIEW_CORNER=$$corner PIBC_VIEWS=$(VIEWS) PIBC_VIEWS_WORK=$(VIEWS_WORK) \
	    PIBC_FINAL_DB=$(FINAL_DB) PIBC_FINAL_SPEF=$(FINAL_SPEF) PIBC_SDC=$(ROOT)/constraints/func.sdc \
	    $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	  cp $(FINAL_SPEF) $(VIEWS)/pibc_$$corner.spef; \
	done
	cp $(FINAL_GDS) $(VIEWS)/pibc.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/pibc.v
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/
	@for view in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$view || { echo "views: $$view is missing"; exit 1; }; \
	done
	@test "$$(ls $(VIEWS) | sort)" = "$$(printf '%s\n' $(VIEW_FILES) | sort)" || \
	  { echo "views: $(VIEWS) holds files beyond the hand-off views"; exit 1; }
	@echo "views: $(VIEWS) holds the $(words $(VIEW_FILES)) hand-off views"

# The clock table of check-clock, for the insertion delay in the models
$(CLOCK_TABLE): $(FINAL_DB)
	$(MAKE) --no-print-directory check-clock

# The views that make views built, against the final database at each corner:
# outline and pins of the abstract, every port arc of each timing model
# against STA, and the clock insertion against check-clock
VIEWS_CHECK = PIBC_CHECK_DB=$(FINAL_DB) PIBC_CHECK_SPEF=$(FINAL_SPEF) PIBC_CHECK_CLOCK_TABLE=$(CLOCK_TABLE) \
  PIBC_CHECK_WORK=$(VIEWS_WORK)

check-views: $(CLOCK_TABLE)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(VIEWS_CHECK) PIBC_CHECK_VIEWS=$(VIEWS) PIBC_CHECK_CORNER=$$corner \
	    $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_views RUN_LOG_NAME_STEM=7_check_views_$$corner || status=1; \
	done; \
	exit $$status

# The view check must fail on a slow model written with the SDC's driving
# cell and an abstract with desc_valid moved to the east edge
VIEWS_BAD := $(BUILD)/tests/views_bad

check-views-bad: $(CLOCK_TABLE)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	PIBC_FINAL_DB=$(FINAL_DB) PIBC_FINAL_SPEF=$(FINAL_SPEF) PIBC_GOOD_VIEWS=$(VIEWS) PIBC_BAD_VIEWS=$(VIEWS_BAD) \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/tests/cases/views_bad/make_bad_views.tcl RUN_LOG_NAME_STEM=test_make_bad_views
	! $(VIEWS_CHECK) PIBC_CHECK_VIEWS=$(VIEWS_BAD) PIBC_CHECK_CORNER=slow \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_views RUN_LOG_NAME_STEM=test_check_views_bad
	scripts/expect_findings $(LOGS)/test_check_views_bad.log "FAIL pin desc_valid is on the east edge" \
	  "FAIL clk insertion" "FAIL setup desc_valid" "FAIL clock to output desc_ready"

# Picture of the final design for the README, made by scripts/draw_layout
.PHONY: picture
picture: $(FINAL_DB)
	mkdir -p $(BUILD)/picture
	PIBC_PICTURE_DB=$(FINAL_DB) PIBC_PICTURE_BOXES=$(BUILD)/picture/boxes.txt \
	  $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/dump_layout.tcl RUN_LOG_NAME_STEM=6_picture
	python3 scripts/draw_layout $(BUILD)/picture/boxes.txt doc/pibc_placed.png

# Sign-off: the flow to GDS, the signoff command, then the project's own
# checks and the hand-off views with their check. Every step runs even after
# a failure, so that one run lists every miss, and the target fails if any
# step failed.
SIGNOFF_THREADS ?= 14
CHECK_STEPS := check-gds-final check-floorplan-final check-power-sources check-targets check-clock check-scan \
  check-xprop check-latency views check-views

.PHONY: signoff
signoff: $(FINAL_GDS)
	@status=0; \
	echo "signoff: signoff-run"; \
	if $(MAKE) --no-print-directory signoff-run > $(BUILD)/signoff-run.log 2>&1; then echo "signoff: signoff-run passed"; \
	else echo "signoff: signoff-run FAILED"; status=1; fi; \
	tail -n 40 $(BUILD)/signoff-run.log; \
	for step in $(CHECK_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "signoff: $$step passed"; \
	  else echo "signoff: $$step FAILED"; status=1; fi; \
	done; \
	exit $$status

.PHONY: signoff-run check-gds-final check-floorplan-final
# SIGNOFF_FLAGS=--record renews runs/signoff.csv in the same run
SIGNOFF_FLAGS ?=
signoff-run: $(FINAL_GDS)
	signoff run signoff/pibc.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

check-gds-final: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/check_gds_layers $(FINAL_GDS)

check-floorplan-final: $(FINAL_DB)
	PIBC_CHECK_DB=$(FINAL_DB) $(ORFS_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan RUN_LOG_NAME_STEM=6_check_floorplan
