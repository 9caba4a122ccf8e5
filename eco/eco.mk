# the late kit update, written from the installed platform under build/kit

KIT := $(BUILD)/kit
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_INPUTS := $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
	$(sort $(wildcard $(KIT_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*))

.PHONY: kit check-kit check-kit-selftest

$(BUILD)/stamps/kit.sha: eco/kit_update.py $(KIT_INPUTS) FORCE
	$(content_stamp)
$(KIT)/summary.txt: $(BUILD)/stamps/kit.sha
	python3 eco/kit_update.py --platform $(KIT_PLATFORM) --out $(KIT)
kit: $(KIT)/summary.txt

check-kit: $(KIT)/summary.txt
	python3 eco/check_kit.py --platform $(KIT_PLATFORM) --kit $(KIT)

# each case damages a copy of the update and must fail on the items that it names
check-kit-selftest: $(KIT)/summary.txt
	@set -e; for case in tests/cases/kit_*; do \
		name=$$(basename $$case); copy=$(BUILD)/kit_selftest/$$name; \
		rm -rf $$copy; mkdir -p $$copy; cp $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/banned_masters.txt $$copy/; \
		python3 $$case/edit.py $$copy $(KIT_PLATFORM); \
		if cmp -s $(KIT)/setRC.tcl $$copy/setRC.tcl && cmp -s $(KIT)/rcx_patterns.rules $$copy/rcx_patterns.rules \
			&& cmp -s $(KIT)/banned_masters.txt $$copy/banned_masters.txt; then \
			echo "$$name: the edit changed nothing"; exit 1; fi; \
		if python3 eco/check_kit.py --platform $(KIT_PLATFORM) --kit $$copy > $$copy.log 2>&1; then \
			echo "$$name: the check passed a bad update"; exit 1; fi; \
		while read -r item; do \
			grep -q "^FAIL $$item " $$copy.log || { echo "$$name: no FAIL for $$item"; cat $$copy.log; exit 1; }; \
		done < $$case/expected_failures; \
		echo "$$name: fails as expected on $$(tr '\n' ' ' < $$case/expected_failures)"; \
	done
