BUILD := build
RTL_FILES := $(sort $(wildcard rtl/*.v))
MACRO_MODELS := $(sort $(wildcard macros/*.v))
THREADS ?= 4

.PHONY: all FORCE
all: synth

# a stamp file changes only when the content of its inputs does, so stages
# that depend on stamps are redone on content, not on dates
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/rtl.sha: $(RTL_FILES) $(MACRO_MODELS) FORCE
	$(content_stamp)

-include tools/*.mk
-include model/model.mk

# the checks of every landing, as CI runs them
.PHONY: ci
ci:
	bash scripts/ci_steps.sh
