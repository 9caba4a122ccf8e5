EQ_NETLIST ?= $(BUILD)/synth/hia.v
EQ_HINTS ?= $(BUILD)/synth/hints
EQ_DIR := $(BUILD)/eqcheck
EQ_BUDGET_S ?= 3600

comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIBS = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(SLOW_LIBS) $(MACRO_LIBS))))]

.PHONY: eqcheck
eqcheck: $(EQ_NETLIST) $(BUILD)/stamps/rtl.sha
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs
	gatesyn ref --top hia $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) --all-boxes --remove-port scan_out \
		--findings $(EQ_DIR)/inputs/findings.txt -o $(EQ_DIR)/inputs/reference.v $(RTL_FILES) 2> $(EQ_DIR)/reference.log \
		|| { cat $(EQ_DIR)/reference.log; exit 1; }

# the scan outputs are taken off both designs, since the chains exist only in the netlist
	sed -e '/^module hia *(/,/);/ s/\bscan_out, *//' -e 's/^\( *\)output \(\[16:0\] \)\?scan_out;/\1wire \2scan_out;/' \
		$(EQ_NETLIST) > $(EQ_DIR)/inputs/netlist.v
	@if grep -q "output.*scan_out" $(EQ_DIR)/inputs/netlist.v; then echo "scan_out is still a port of the netlist copy"; exit 1; fi
	cp -r $(EQ_HINTS) $(EQ_DIR)/inputs/hints

# an x that the reference holds may take any value only where the reading found one
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	   echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	   echo "verilog_design1_top: 'hia'"; \
	   echo "verilog_design2_top: 'hia'"; \
	   echo "liberty_files: $(EQ_LIBS)"; \
	   echo "mode: replace"; \
	   if grep -q "^\(x\|undriven\|full_case\|parallel_case\) " $(EQ_DIR)/inputs/findings.txt; \
	   then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'pclk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0, test_mode: 0}"; \
	   echo "hints: ['inputs/hints']"; \
	   sed -n 's/^# the job needs \([a-z_]*\): \(.*\)$$/\1: \2/p' $(EQ_DIR)/inputs/hints/hints.lec; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	} > $(EQ_DIR)/job.yaml

# eqcheck refuses paths through links, and build/ is one
	cd $$(realpath $(EQ_DIR)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; \
	status=$$?; grep -h "Verdict" eqcheck.log; echo "eqcheck exit $$status"; exit $$status; }

# neutral names for CI and the top Makefile
.PHONY: equivalence equivalence-placed
equivalence: eqcheck

equivalence-placed: $(BUILD)/pnr/6_detail_place.odb
	$(MAKE) eqcheck EQ_NETLIST=$(BUILD)/pnr/hia_placed.v
