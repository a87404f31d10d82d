BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := link_async aq_pipeline

link_async_SWITCHES := RELEASE_STRAY_GRANT ONE_HELD_REQUEST BUS_RESET_CLEARS_REQUEST \
	ACK_ONLY_AFTER_OWN_PACKET OUTCOME_ON_SYS_RESET ONE_OUTSTANDING NO_REQUEST_IN_CYCLE_START
aq_pipeline_SWITCHES := COUNT_IN_ONE_STATEMENT FREE_IN_EVENT_CYCLE FIELDS_SAMPLED_ON_EVENT READ_CREDIT

.PHONY: all counterexamples clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: murphi/%.m
	mkdir -p $(BUILD)
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states,|cover" $(BUILD)/$*.log
	touch $@

# Every switch turned off must give its counterexample again.
counterexamples: $(MODELS:%=murphi/%.m)
	mkdir -p $(BUILD)/variants
	@set -e; $(foreach model,$(MODELS),$(foreach switch,$($(model)_SWITCHES), \
	  variant=$(BUILD)/variants/$(model)_$(switch); \
	  sed 's/^  $(switch): true;/  $(switch): false;/' murphi/$(model).m > $$variant.m; \
	  grep -q '^  $(switch): false;' $$variant.m; \
	  $(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) --output $$variant.c $$variant.m; \
	  $(CC) -O2 -mcx16 -o $$variant $$variant.c -lpthread; \
	  if timeout $(TIME_LIMIT) $$variant > $$variant.log 2>&1; then echo "$(model) $(switch): no counterexample"; exit 1; fi; \
	  grep -q "error(s) found" $$variant.log; \
	  echo "$(model) $(switch): $$(grep -A2 'error trace for' $$variant.log | tail -1 | sed 's/^[[:space:]]*//')";))

clean:
	rm -rf $(BUILD)
