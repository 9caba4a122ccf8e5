BENCH_TOP := hia_tb
BENCH_FILES := tb/hia_ref.sv tb/hia_tb_axi.sv tb/hia_tb_switch.sv tb/hia_tb.sv
# models of the library cells that the RTL places; the kit's own models hold the regular-threshold
# ones, so the netlist simulations take only the others from here
BENCH_CELLS := $(sort $(wildcard tb/cells/*.v))
NETLIST_OWN_CELLS := $(filter-out %_ASAP7_75t_R.v,$(BENCH_CELLS))
BENCH_SOURCES := $(BENCH_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES)
BENCH_RUNS := workload one_credit short_frames offsets resets registers errors interrupts credits starve \
              disable prefetch
BENCH_PERIOD_NS ?= 0.943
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

# second bench of the same top, one run per entry; an entry's words become its plusargs
BENCH_EXTRA_TOP := hia_tb_extra
BENCH_EXTRA_FILES := tb/hia_tb_extra_pkg.sv tb/hia_tb_extra_axi.sv tb/hia_tb_extra_switch.sv tb/hia_tb_extra.sv
BENCH_EXTRA_SOURCES := $(BENCH_CELLS) $(MACRO_MODELS) $(RTL_FILES) $(BENCH_EXTRA_FILES)
BENCH_EXTRA_RUNS := test=rx_credits test=tx_credits test=cut_frames test=slow_writes,latency=60 \
                    test=slow_writes,latency=96 test=slow_reads,latency=96 test=short_frames_both \
                    test=hop_limit_tx test=hop_limit_cut test=hop_limit_rx test=cut_each_ring \
                    test=rx_disable_fetch test=ring_sizes
BENCH_EXTRA_DIR := $(BUILD)/bench_extra

.PHONY: bench-extra bench-extra-build bench-extra-four-state

$(BENCH_EXTRA_DIR)/obj/V$(BENCH_EXTRA_TOP): $(BENCH_EXTRA_SOURCES)
	@mkdir -p $(BENCH_EXTRA_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -j $(BENCH_JOBS) --build-jobs $(BENCH_JOBS) --top-module $(BENCH_EXTRA_TOP) --Mdir $(BENCH_EXTRA_DIR)/obj \
	  $(BENCH_EXTRA_SOURCES) > $(BENCH_EXTRA_DIR)/build.log 2>&1 || { tail -30 $(BENCH_EXTRA_DIR)/build.log; exit 1; }

bench-extra-build: $(BENCH_EXTRA_DIR)/obj/V$(BENCH_EXTRA_TOP)

bench-extra: $(BENCH_EXTRA_DIR)/obj/V$(BENCH_EXTRA_TOP)
	@failed=0; start=$$(date +%s.%N); \
	for run in $(BENCH_EXTRA_RUNS); do \
	  log=$(BENCH_EXTRA_DIR)/$$(echo $$run | tr '=,' '_-').log; \
	  args=$$(echo $$run | tr ',' ' ' | sed 's/[^ ]*/+&/g'); \
	  t0=$$(date +%s.%N); \
	  $(BENCH_EXTRA_DIR)/obj/V$(BENCH_EXTRA_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  t1=$$(date +%s.%N); \
	  verdict=$$($(call bench_verdict,$$log)); \
	  [ $$rc -ne 0 ] && verdict=FAIL; \
	  [ $$verdict = FAIL ] && failed=$$((failed + 1)); \
	  printf '%-26s %s %6.2f s  %s\n' $$run $$verdict $$(echo "$$t1 - $$t0" | bc) \
	    "$$(grep -h -e '^FIGURE' -e 'BENCH FAIL' $$log | head -3 | tr '\n' ' ')"; \
	done; \
	printf 'total %.2f s, %d of %d runs failed\n' $$(echo "$$(date +%s.%N) - $$start" | bc) $$failed \
	  $(words $(BENCH_EXTRA_RUNS)); \
	[ $$failed -eq 0 ]

bench-extra-four-state: $(BENCH_EXTRA_SOURCES)
	@mkdir -p $(BENCH_EXTRA_DIR)/poppy
	@printf '%s\n' $(BENCH_EXTRA_SOURCES) > $(BENCH_EXTRA_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_EXTRA_RUNS); do \
	  log=$(BENCH_EXTRA_DIR)/poppy/$$(echo $$run | tr '=,' '_-').log; \
	  args=$$(echo $$run | tr ',' ' ' | sed 's/[^ ]*/+&/g'); \
	  $(POPPY) sim -f $(BENCH_EXTRA_DIR)/poppy/files.f --top $(BENCH_EXTRA_TOP) --timescale 1ns/1ps \
	    --threads $(BENCH_JOBS) --build-threads $(BENCH_JOBS) \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; rc=$$?; \
	  verdict=$$($(call bench_verdict,$$log)); \
	  [ $$rc -ne 0 ] && verdict=FAIL; \
	  [ $$verdict = FAIL ] && failed=$$((failed + 1)); \
	  printf '%-26s %s  %s\n' $$run $$verdict "$$(grep -h -e '^FIGURE' -e 'BENCH FAIL' $$log | head -3 | tr '\n' ' ')"; \
	done; \
	printf '%d of %d runs failed in four-state simulation\n' $$failed $(words $(BENCH_EXTRA_RUNS)); \
	[ $$failed -eq 0 ]

SIM_THREADS ?= 2

# scan shift through the stitched netlist, from X, with the kit's cell models
SCAN_NETLIST ?= $(BUILD)/pnr/hia_placed.v
SCAN_CHAIN_FILE ?= $(BUILD)/pnr/scan_chains.txt
SCAN_DIR := $(BUILD)/scan_sim
SCAN_KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_SEED ?= 1
SCAN_CASES := $(sort $(wildcard tests/cases/scan_*/fault))

.PHONY: scan-sim scan-sim-selftest four-state four-state-selftest

# one shell line, so that it can run inside a loop: $(1) run folder, $(2) fault case or nothing
define scan_shift
mkdir -p $(1) && \
test -f $(SCAN_NETLIST) -a -f $(SCAN_CHAIN_FILE) || \
  { echo "$(SCAN_NETLIST) or $(SCAN_CHAIN_FILE) missing, run make detail_place"; exit 1; }; \
test -n "$(SCAN_KIT_MODELS)" || { echo "no cell models under $(FLOW_HOME)/platforms/asap7"; exit 1; }; \
python3 tests/scan/scan_chains.py --chains $(SCAN_CHAIN_FILE) --netlist $(SCAN_NETLIST) \
  --kit-models $(SCAN_KIT_MODELS) --own-models $(NETLIST_OWN_CELLS) $(2) --out $(1) || exit 1; \
printf '%s\n' $(SCAN_KIT_MODELS) $(1)/vt_cells.v $(NETLIST_OWN_CELLS) $(MACRO_MODELS) > $(1)/files.f; \
cat $(1)/netlist.f >> $(1)/files.f; \
echo tests/scan/scan_shift_tb.sv >> $(1)/files.f; \
start=$$(date +%s); \
$(POPPY) sim -f $(1)/files.f --top scan_shift_tb --timescale 1ns/1ps -nospecify \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +incdir+$(1) +seed=$(SCAN_SEED) \
  > $(1)/sim.log 2>&1; \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
chains=$$(grep -c '^chain ' $(SCAN_CHAIN_FILE)); \
reported=$$(grep -c -E '^chain +[0-9]+ .* (PASS|FAIL)' $(1)/sim.log); \
failed=$$(grep -E '^chain +[0-9]+ .* FAIL' $(1)/sim.log | awk '{print "chain " $$2}')
endef

scan-sim:
	@$(call scan_shift,$(SCAN_DIR),); \
	grep -E '^(chain|SCAN)' $(SCAN_DIR)/sim.log; \
	if [ $$status -eq 0 ] && [ $$reported -eq $$chains ] && [ -z "$$failed" ] && \
	   grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log; then \
	  echo "scan-sim PASS: $$chains chains in $$seconds s"; \
	else \
	  grep -m 5 -i -e error -e fatal $(SCAN_DIR)/sim.log; \
	  echo "scan-sim FAIL: exit $$status, $$reported of $$chains chains reported, log in $(SCAN_DIR)/sim.log"; \
	  exit 1; \
	fi

# each case must fail on exactly the chains it names, and the others must pass
scan-sim-selftest:
	@test -n "$(SCAN_CASES)" || { echo "no scan cases under tests/cases"; exit 1; }; \
	wrong=0; \
	for fault in $(SCAN_CASES); do \
	  case=$$(basename $$(dirname $$fault)); \
	  $(call scan_shift,$(SCAN_DIR)/selftest/$$case,--fault $$fault); \
	  expected=$$(sort $$(dirname $$fault)/expected_failures); \
	  if [ $$status -ne 0 ] && [ $$reported -eq $$chains ] && [ "$$(echo "$$failed" | sort)" = "$$expected" ]; then \
	    echo "$$case: failed as expected on" $$failed "($$seconds s)"; \
	  else \
	    echo "$$case: WRONG, exit $$status, failed on" $$failed "against" $$expected; \
	    wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	[ $$wrong -eq 0 ] && echo "scan-sim-selftest PASS" || { echo "scan-sim-selftest FAIL"; exit 1; }

# four-state run of the RTL from X through both resets into idle
FOUR_STATE_DIR := $(BUILD)/four_state
FOUR_STATE_CASES := $(sort $(wildcard tests/cases/four_state_*/expected_failures))

# one shell line: $(1) run folder, $(2) RTL files
define four_state_run
mkdir -p $(1) && \
printf '%s\n' $(BENCH_CELLS) $(MACRO_MODELS) $(2) tests/four_state/four_state_tb.sv > $(1)/files.f; \
start=$$(date +%s); \
$(POPPY) sim -f $(1)/files.f --top four_state_tb --timescale 1ns/1ps \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) +rings=$(HIA_RINGS) > $(1)/sim.log 2>&1; \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
outputs=$$(grep -c -E '^[a-z_]+  (known|unknown)' $(1)/sim.log); \
unknown=$$(grep -E '^[a-z_]+  unknown .* FAIL' $(1)/sim.log | awk '{print $$1}')
endef

four-state:
	@$(call four_state_run,$(FOUR_STATE_DIR),$(RTL_FILES)); \
	grep -E '^([a-z_]+  |read |FOUR-STATE)' $(FOUR_STATE_DIR)/sim.log; \
	if [ $$status -eq 0 ] && [ $$outputs -eq 11 ] && [ -z "$$unknown" ] && \
	   grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/sim.log && ! grep -q FAIL $(FOUR_STATE_DIR)/sim.log; then \
	  echo "four-state PASS in $$seconds s"; \
	else \
	  grep -m 5 -i -e error -e fatal $(FOUR_STATE_DIR)/sim.log; \
	  echo "four-state FAIL: exit $$status, log in $(FOUR_STATE_DIR)/sim.log"; \
	  exit 1; \
	fi

# each case edits copies of RTL files with its sed scripts and must leave
# exactly the outputs it names unknown
four-state-selftest:
	@test -n "$(FOUR_STATE_CASES)" || { echo "no four-state cases under tests/cases"; exit 1; }; \
	wrong=0; \
	for list in $(FOUR_STATE_CASES); do \
	  case_dir=$$(dirname $$list); \
	  case=$$(basename $$case_dir); \
	  run=$(FOUR_STATE_DIR)/selftest/$$case; \
	  rm -rf $$run; mkdir -p $$run; \
	  for edit in $$case_dir/*.sed; do \
	    name=$$(basename $$edit .sed); \
	    sed -f $$edit rtl/$$name.v > $$run/$$name.v || exit 1; \
	    if cmp -s rtl/$$name.v $$run/$$name.v; then echo "$$case: $$edit changes nothing"; exit 1; fi; \
	  done; \
	  files=$$(for file in $(RTL_FILES); do \
	    if [ -f $$run/$$(basename $$file) ]; then echo $$run/$$(basename $$file); else echo $$file; fi; done); \
	  $(call four_state_run,$$run,$$files); \
	  expected=$$(sort $$list); \
	  if [ $$status -ne 0 ] && [ $$outputs -eq 11 ] && [ "$$(echo "$$unknown" | sort)" = "$$expected" ]; then \
	    echo "$$case: failed as expected, unknown" $$unknown "($$seconds s)"; \
	  else \
	    echo "$$case: WRONG, exit $$status, unknown" $$unknown "against" $$expected; \
	    wrong=$$((wrong + 1)); \
	  fi; \
	done; \
	[ $$wrong -eq 0 ] && echo "four-state-selftest PASS" || { echo "four-state-selftest FAIL"; exit 1; }
