BENCH_TOP := hia_tb
BENCH_FILES := tb/hia_ref.sv tb/hia_tb_axi.sv tb/hia_tb_switch.sv tb/hia_tb.sv
BENCH_CELLS := tb/cells/ICGx2_ASAP7_75t_SL.v
BENCH_SOURCES := $(BENCH_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES)
BENCH_RUNS := workload one_credit short_frames offsets resets registers errors interrupts credits starve \
              disable prefetch
BENCH_PERIOD_NS := 0.943
BENCH_DIR := $(BUILD)/bench
BENCH_JOBS ?= 2

VERILATOR ?= verilator
POPPY ?= poppy

.PHONY: bench bench-build bench-poppy

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

bench-build: $(BENCH_DIR)/obj/V$(BENCH_TOP)

# a run passes when its own last line is BENCH PASS and nothing failed before it
define bench_verdict
	if grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' $(1) || \
	   [ "$$(grep -v -e '^- ' -e '^%Warning' $(1) | tail -1)" != "BENCH PASS" ]; then \
	  echo "FAIL"; else echo "PASS"; fi
endef

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  t0=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/V$(BENCH_TOP) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  t1=$$(date +%s.%N); \
	  verdict=$$($(call bench_verdict,$$log)); \
	  [ $$rc -ne 0 ] && verdict=FAIL; \
	  [ $$verdict = FAIL ] && failed=$$((failed + 1)); \
	  printf '%-14s %s %6.2f s  %s\n' $$run $$verdict $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -h -e '^FIGURE' -e 'BENCH FAIL' $$log | head -3 | tr '\n' ' ')"; \
	done; \
	printf 'total %.2f s, %d of %d runs failed\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$failed \
	  $(words $(BENCH_RUNS)); \
	[ $$failed -eq 0 ]

bench-poppy: $(BENCH_SOURCES)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/poppy/$$run.log; \
	  $(POPPY) sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	    --threads $(BENCH_JOBS) --build-threads $(BENCH_JOBS) \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  verdict=$$($(call bench_verdict,$$log)); \
	  [ $$rc -ne 0 ] && verdict=FAIL; \
	  [ $$verdict = FAIL ] && failed=$$((failed + 1)); \
	  printf '%-14s %s  %s\n' $$run $$verdict "$$(grep -h -e '^FIGURE' -e 'BENCH FAIL' $$log | head -3 | tr '\n' ' ')"; \
	done; \
	printf '%d of %d runs failed in four-state simulation\n' $$failed $(words $(BENCH_RUNS)); \
	[ $$failed -eq 0 ]
