SYNTH_DIR := $(BUILD)/synth
SYNTH_INPUTS := tools/synth.tcl $(sort $(wildcard constraints/*.sdc)) $(LEVEL_SETTINGS) $(if $(HIA_KIT_DIR),$(HIA_KIT_DIR)/summary.txt)
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib $(ASAP7_LIB_DIR)/fakeregfile_32x46.lib
SLVT_LIMIT := 32

.PHONY: synth
synth: $(SYNTH_DIR)/hia.v $(SYNTH_DIR)/counts.txt

$(BUILD)/stamps/synth.sha: $(SYNTH_INPUTS) FORCE
	$(content_stamp)

# another make may build the same netlist at the same time, so runs take turns by a lock,
# and stale stages go first because gatesyn leaves older results beside a failed run
$(SYNTH_DIR)/hia.v: $(BUILD)/stamps/rtl.sha $(BUILD)/stamps/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "gatesyn tools/synth.tcl, log in $(SYNTH_DIR)/synth.log"
	@exec 9> $(SYNTH_DIR)/lock; flock 9; \
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $@ $(SYNTH_DIR)/counts.txt; \
	start=$$(date +%s); \
	if gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(RTL_FILES) \
			> $(SYNTH_DIR)/synth.log 2>&1; then \
		echo "wall_seconds $$(( $$(date +%s) - start ))" >> $(SYNTH_DIR)/results.txt; \
	else \
		tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; \
	fi
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/counts.txt: $(SYNTH_DIR)/hia.v scripts/count_cells.py
	@exec 9> $(SYNTH_DIR)/lock; flock 9; \
	python3 scripts/count_cells.py --max-slvt-percent $(SLVT_LIMIT) $< $(SLOW_LIBS) $(MACRO_LIBS) > $@.new && mv $@.new $@
	@cat $@
