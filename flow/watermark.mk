# Watermark ECO on the routed database of release 1.2

# The patched design is synthesized in a work folder of its own, and each
# ECO step reads the database of the step before it there. The first step
# starts from a copy of 1.2's final database. eco/eco.mk makes the patched
# sources.
ECO_WORK := $(BUILD)/eco/pibc
ECO_RESULTS := $(ECO_WORK)/results/asap7/pibc/base
ECO_OBJECTS := $(ECO_WORK)/objects/asap7/pibc/base
ECO_LOGS := $(ECO_WORK)/logs/asap7/pibc/base
ECO_RTL_PATHS := $(foreach file,$(RTL_FILES),$(ECO_SRC)/$(file))
ECO_SYNTH := $(ECO_RESULTS)/1_2_yosys.v
ECO_CONES := $(ECO_OBJECTS)/watermark/cones.tcl
ECO_START_LIST := $(ECO_OBJECTS)/watermark/start.txt
ECO_FLOW := $(MAKE) --no-print-directory -j1 --file=$(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ECO_WORK) \
  OPENROAD_EXE=$(shell command -v openroad) YOSYS_EXE=$(shell command -v yosys) \
  DONT_USE_CELLS="$(DONT_USE)" NUM_CORES=$(FLOW_THREADS)

.PHONY: eco-synth eco-cones eco-place eco-route eco-final eco-gds
eco-synth: $(ECO_SYNTH)
eco-cones: $(ECO_RESULTS)/7_1_cones.odb
eco-place: $(ECO_RESULTS)/7_4_scan.odb
eco-route: $(ECO_RESULTS)/7_6_route.odb
eco-final: $(ECO_RESULTS)/6_final.odb
eco-gds: $(ECO_RESULTS)/6_final.gds

# The patched RTL's digest, rewritten only when its content changes, so
# that a new copy of unchanged sources starts no new ECO
ECO_RTL_DIGEST := $(ECO_OBJECTS)/watermark/rtl.sha256

.PHONY: eco-rtl-force
$(ECO_RTL_DIGEST): $(ECO_STAMP) eco-rtl-force
	mkdir -p $(dir $(ECO_RTL_DIGEST))
	cd $(ECO_SRC) && sha256sum $(RTL_FILES) > $(ECO_RTL_DIGEST).new
	cmp -s $(ECO_RTL_DIGEST).new $(ECO_RTL_DIGEST) || mv $(ECO_RTL_DIGEST).new $(ECO_RTL_DIGEST)
	rm -f $(ECO_RTL_DIGEST).new

# Step 1: synthesize the patched RTL with 1.2's settings
$(ECO_SYNTH): $(ECO_RTL_DIGEST) $(PLATFORM_STAMP) constraints/func.sdc $(SETUP) flow/synth.mk flow/synth_keep.tcl
	$(MAKE) --no-print-directory synth WORK=$(ECO_WORK) RTL_PATHS="$(ECO_RTL_PATHS)"

# Start from a copy of 1.2's final database and its constraints
$(ECO_RESULTS)/7_0_start.odb: $(FINAL_DB)
	mkdir -p $(ECO_RESULTS)
	cp $(FINAL_DB) $@
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/7_0_start.sdc

# Step 2: the registers whose next state changed, and their patched cones
$(ECO_CONES): $(ECO_SYNTH) $(SYNTH_DB) flow/watermark_cones.py
	mkdir -p $(dir $@)
	ls $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,OA,SIMPLE,INVBUF}_{LVT,RVT,SLVT}_SS_nldm_2*.lib.gz > $(dir $@)liberty.txt
	python3 flow/watermark_cones.py $(RESULTS)/1_2_yosys.v $(ECO_SYNTH) 'apb_regs$$pibc.u_apb' u_apb \
	  $(dir $@)liberty.txt $(dir $@) | tee $(ECO_OBJECTS)/watermark/cones.log

# Run one ECO step on the database of the step before it
ECO_STEP = PIBC_ECO_IN=$(1) PIBC_ECO_OUT=$(2) PIBC_ECO_CONES=$(ECO_CONES) PIBC_ECO_START_LIST=$(ECO_START_LIST) \
  $(ECO_FLOW) $(3) run RUN_SCRIPT=$(ROOT)/flow/$(4) RUN_LOG_NAME_STEM=$(basename $(notdir $(2)))

$(ECO_RESULTS)/7_1_cones.odb: $(ECO_RESULTS)/7_0_start.odb $(ECO_CONES) flow/watermark_cones.tcl flow/watermark_common.tcl
	$(call ECO_STEP,$<,$@,,watermark_cones.tcl)

# Step 3: remove the fillers
$(ECO_RESULTS)/7_2_unfill.odb: $(ECO_RESULTS)/7_1_cones.odb flow/watermark_unfill.tcl
	$(call ECO_STEP,$<,$@,,watermark_unfill.tcl)

# Step 4: place the new cells among locked start cells
$(ECO_RESULTS)/7_3_place.odb: $(ECO_RESULTS)/7_2_unfill.odb flow/watermark_place.tcl
	$(call ECO_STEP,$<,$@,,watermark_place.tcl)

# Step 5: scan flops, clock leaves and chains
$(ECO_RESULTS)/7_4_scan.odb: $(ECO_RESULTS)/7_3_place.odb flow/watermark_scan.tcl
	$(call ECO_STEP,$<,$@,,watermark_scan.tcl)

# Step 6: hold and slew on the new and reconnected nets, at both corners
$(ECO_RESULTS)/7_5_repair.odb: $(ECO_RESULTS)/7_4_scan.odb flow/watermark_repair.tcl
	$(call ECO_STEP,$<,$@,PIBC_CORNERS=1,watermark_repair.tcl)

# Step 7: incremental global and detailed route
$(ECO_RESULTS)/7_6_route.odb: $(ECO_RESULTS)/7_5_repair.odb flow/watermark_route.tcl
	$(call ECO_STEP,$<,$@,NUM_CORES=$(ROUTE_THREADS),watermark_route.tcl)

# Step 8: fill, then the flow's final report, GDS and netlist
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/7_6_route.odb flow/watermark_fill.tcl
	$(call ECO_STEP,$<,$@,,watermark_fill.tcl)
	cp $(ECO_RESULTS)/7_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

# The flow's own copy of the final constraints reads 5_route.sdc, which the
# ECO has not, so the start's constraints are copied here
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/7_0_start.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_FLOW) PIBC_CORNERS=1 do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_FLOW) PIBC_CORNERS=1 do-gds

# Project checks on the ECO's database, as make signoff runs them on 1.2's
ECO_FINAL := $(ECO_RESULTS)/6_final.odb
ECO_GDS := $(ECO_RESULTS)/6_final.gds
ECO_SPEF := $(ECO_RESULTS)/6_final.spef
ECO_REPORTS := $(ECO_WORK)/reports/asap7/pibc/base
ECO_RUN := $(ECO_FLOW) NUM_CORES=$(CHECK_THREADS) run
ECO_CLOCK_TABLE := $(ECO_REPORTS)/6_check_clock.csv
ECO_VIEWS := $(BUILD)/eco/views
ECO_VIEWS_WORK := $(ECO_OBJECTS)/views

.PHONY: eco-signoff-run eco-check-gds-final eco-check-floorplan-final eco-check-targets eco-check-clock \
  eco-check-scan eco-check-xprop eco-check-latency eco-views eco-check-views

eco-signoff-run: $(ECO_GDS)
	signoff run signoff/pibc_watermark.toml -j $(ECO_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

eco-check-gds-final: $(ECO_GDS)
	$(PYTHON_EXE) scripts/check_gds_layers $(ECO_GDS)

eco-check-floorplan-final: $(ECO_FINAL)
	PIBC_CHECK_DB=$(ECO_FINAL) $(ECO_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_floorplan RUN_LOG_NAME_STEM=6_check_floorplan

eco-check-targets: $(ECO_FINAL)
	PIBC_CHECK_DB=$(ECO_FINAL) $(ECO_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_targets RUN_LOG_NAME_STEM=6_check_targets

eco-check-clock: $(ECO_FINAL)
	status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  PIBC_CHECK_DB=$(ECO_FINAL) PIBC_CHECK_SPEF=$(ECO_SPEF) PIBC_CHECK_CORNER=$$corner \
	    $(ECO_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_clock RUN_LOG_NAME_STEM=6_check_clock_$$corner || status=1; \
	done; \
	echo "corner,clk skew (ps),clk insertion (ps),pclk skew (ps),pclk insertion (ps),wires" > $(ECO_CLOCK_TABLE); \
	for corner in $(CLOCK_CORNERS); do \
	  grep "^check_clock: row $$corner," $(ECO_LOGS)/6_check_clock_$$corner.log | cut -d' ' -f3 >> $(ECO_CLOCK_TABLE) || status=1; \
	done; \
	cat $(ECO_CLOCK_TABLE); \
	exit $$status

# Scan shift through every chain of the ECO's netlist, the changed ones included
eco-check-scan: $(ECO_FINAL)
	scripts/scan_shift $(ECO_RESULTS)/6_final.v --jobs $(CHECK_THREADS) --work $(BUILD)/eco/scan_shift

# The four-state run on the patched RTL. The script works from the folder
# above its own, so a copy of it and of the design file goes into the
# patched copy.
eco-check-xprop: $(ECO_STAMP)
	mkdir -p $(ECO_SRC)/scripts
	cp scripts/xprop $(ECO_SRC)/scripts/xprop
	cp design.json $(ECO_SRC)/design.json
	$(ECO_SRC)/scripts/xprop

# Copy path latency of the patched design at both lane counts
ECO_LATENCY := $(BUILD)/eco/latency
ECO_LATENCY_SOURCES = $(sort $(wildcard $(ECO_SRC)/sim/fake*.sv)) $(ECO_SRC)/sim/ICGx1_ASAP7_75t_L.sv \
  $(ECO_RTL_PATHS) $(foreach file,pibc_axi_slave pibc_clock_rule pibc_tb pibc_latency_tb,$(ECO_SRC)/tb/$(file).sv)

eco-check-latency: $(ECO_STAMP)
	@status=0; \
	for lanes in 4 8; do \
	  mkdir -p $(ECO_LATENCY)/lanes$$lanes; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	    -DPIBC_LANES=$$lanes -I$(ECO_SRC)/tb -I$(ECO_SRC)/rtl --top-module pibc_latency_tb \
	    --Mdir $(ECO_LATENCY)/lanes$$lanes/obj -o latency $(ECO_LATENCY_SOURCES) \
	    > $(ECO_LATENCY)/lanes$$lanes/build.log 2>&1 || { tail -n 40 $(ECO_LATENCY)/lanes$$lanes/build.log; exit 1; }; \
	  log=$(ECO_LATENCY)/lanes$$lanes/latency.log; \
	  if $(ECO_LATENCY)/lanes$$lanes/obj/latency +test=latency +cases=$(ECO_SRC)/tests/cases \
	       +period_ns=$(LATENCY_PERIOD) > $$log 2>&1 && $(call LATENCY_VERDICT,$$log); then \
	    echo "eco latency lanes $$lanes: passed, $$(grep -h '^FIGURE copy_latency' $$log)"; \
	  else \
	    echo "eco latency lanes $$lanes: FAILED, $$(grep -h 'BENCH FAIL' $$log | head -n 1)"; status=1; \
	  fi; \
	done; \
	exit $$status

# Hand-off views of the ECO's database, each corner's model in a run of its own
eco-views: $(ECO_GDS)
	rm -rf $(ECO_VIEWS) $(ECO_VIEWS_WORK)
	mkdir -p $(ECO_VIEWS) $(ECO_VIEWS_WORK)
	for corner in $(VIEW_CORNERS); do \
	  PIBC_VIEW_CORNER=$$corner PIBC_VIEWS=$(ECO_VIEWS) PIBC_VIEWS_WORK=$(ECO_VIEWS_WORK) \
	    PIBC_FINAL_DB=$(ECO_FINAL) PIBC_FINAL_SPEF=$(ECO_SPEF) PIBC_SDC=$(ROOT)/constraints/func.sdc \
	    $(ECO_RUN) RUN_SCRIPT=$(ROOT)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner || exit 1; \
	  cp $(ECO_SPEF) $(ECO_VIEWS)/pibc_$$corner.spef; \
	done
	cp $(ECO_GDS) $(ECO_VIEWS)/pibc.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/pibc.v
	cp constraints/func.sdc constraints/shift.sdc $(ECO_VIEWS)/
	@for view in $(VIEW_FILES); do \
	  test -s $(ECO_VIEWS)/$$view || { echo "eco-views: $$view is missing"; exit 1; }; \
	done
	@test "$$(ls $(ECO_VIEWS) | sort)" = "$$(printf '%s\n' $(VIEW_FILES) | sort)" || \
	  { echo "eco-views: $(ECO_VIEWS) holds files beyond the hand-off views"; exit 1; }
	@echo "eco-views: $(ECO_VIEWS) holds the $(words $(VIEW_FILES)) hand-off views"

$(ECO_CLOCK_TABLE): $(ECO_FINAL)
	$(MAKE) --no-print-directory eco-check-clock

eco-check-views: $(ECO_CLOCK_TABLE)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  PIBC_CHECK_DB=$(ECO_FINAL) PIBC_CHECK_SPEF=$(ECO_SPEF) PIBC_CHECK_CLOCK_TABLE=$(ECO_CLOCK_TABLE) \
	    PIBC_CHECK_WORK=$(ECO_VIEWS_WORK) PIBC_CHECK_VIEWS=$(ECO_VIEWS) PIBC_CHECK_CORNER=$$corner \
	    $(ECO_RUN) RUN_SCRIPT=$(ROOT)/scripts/check_views RUN_LOG_NAME_STEM=7_check_views_$$corner || status=1; \
	done; \
	exit $$status
