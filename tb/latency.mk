# Copy path latency

LATENCY_BUILD := $(BUILD)/latency
LATENCY_PERIOD := $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
LATENCY_SOURCES := $(sort $(wildcard sim/fake*.sv)) sim/ICGx1_ASAP7_75t_L.sv $(RTL_FILES) \
  tb/pibc_axi_slave.sv tb/pibc_clock_rule.sv tb/pibc_tb.sv tb/pibc_latency_tb.sv

# A run passes when it ends with code 0, prints no BENCH FAIL and its last line,
# Verilator's report aside, is BENCH PASS
LATENCY_VERDICT = ! grep -q 'BENCH FAIL' $(1) && grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: check-latency check-latency-bad

# Build the latency bench at one lane count, on two jobs
$(LATENCY_BUILD)/lanes%/obj/latency: $(LATENCY_SOURCES)
	@mkdir -p $(LATENCY_BUILD)/lanes$*
	@echo "latency lanes $*: building"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  -DPIBC_LANES=$* -Itb -Irtl --top-module pibc_latency_tb --Mdir $(LATENCY_BUILD)/lanes$*/obj \
	  -o latency $(LATENCY_SOURCES) > $(LATENCY_BUILD)/lanes$*/build.log 2>&1 || \
	  { tail -n 40 $(LATENCY_BUILD)/lanes$*/build.log; exit 1; }

# Run the copy case with an empty pipeline before each copy, at both lane counts
check-latency: $(LATENCY_BUILD)/lanes4/obj/latency $(LATENCY_BUILD)/lanes8/obj/latency
	@status=0; \
	for lanes in 4 8; do \
	  log=$(LATENCY_BUILD)/lanes$$lanes/latency.log; \
	  if $(LATENCY_BUILD)/lanes$$lanes/obj/latency +test=latency +period_ns=$(LATENCY_PERIOD) > $$log 2>&1 \
	    && $(call LATENCY_VERDICT,$$log); then \
	    echo "latency lanes $$lanes: passed, $$(grep -h '^FIGURE copy_latency' $$log)"; \
	  else \
	    echo "latency lanes $$lanes: FAILED, $$(grep -h 'BENCH FAIL' $$log | head -n 1)"; status=1; \
	  fi; \
	done; \
	exit $$status

# The check must fail with a limit one cycle below the measured figure
check-latency-bad: $(LATENCY_BUILD)/lanes8/obj/latency
	@mkdir -p $(LATENCY_BUILD)/bad
	$(LATENCY_BUILD)/lanes8/obj/latency +test=latency +period_ns=$(LATENCY_PERIOD) > $(LATENCY_BUILD)/bad/measure.log 2>&1
	@figure=$$(sed -n 's/^FIGURE copy_latency //p' $(LATENCY_BUILD)/bad/measure.log); \
	test -n "$$figure" || { echo "check-latency-bad: no copy_latency figure to go below"; exit 1; }; \
	echo "check-latency-bad: measured $$figure cycles, running with a limit of $$((figure - 1))"; \
	$(LATENCY_BUILD)/lanes8/obj/latency +test=latency +latency_limit=$$((figure - 1)) \
	  +period_ns=$(LATENCY_PERIOD) > $(LATENCY_BUILD)/bad/latency.log 2>&1; \
	if $(call LATENCY_VERDICT,$(LATENCY_BUILD)/bad/latency.log); then \
	  echo "check-latency-bad: FAIL, the run passed with the limit below the figure"; exit 1; \
	fi
	scripts/expect_findings $(LATENCY_BUILD)/bad/latency.log "BENCH FAIL copy path latency"
