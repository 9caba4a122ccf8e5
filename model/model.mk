MODEL_BUILD := $(BUILD)/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODELS := ring_messages ring_pipeline

.PHONY: model
model: $(MODELS:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(dir $@)
	rumur --threads $(MODEL_THREADS) --output $@ $<

# never -march=native, the verifiers may run on another machine
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a time-out fails like an error trace does
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier FORCE
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; status=$$?; \
	echo "exit $$status after $$(( $$(date +%s) - start )) s" >> $@.run; \
	grep -A3 'error trace for\|^Status' $@.run | sed 's/^/$*: /'; \
	tail -n 3 $@.run | sed 's/^/$*: /'; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	  echo "$*: FAILED, see $@.run"; exit 1; \
	fi
	@mv $@.run $@

# one verifier at a time keeps the thread count at MODEL_THREADS
$(MODEL_BUILD)/ring_pipeline.log: | $(MODEL_BUILD)/ring_messages.log

.SECONDARY: $(MODELS:%=$(MODEL_BUILD)/%.c) $(MODELS:%=$(MODEL_BUILD)/%.verifier)
