# Murphi models of the fill, fence, drain and ordering rules

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS := -std=c11 -O2 -mcx16
THREADS := 2
TIME_LIMIT := 1200

MODELS := messages pipeline

# Each counterexample run switches one fix off and must stop on the named property.
COUNTEREXAMPLES := \
  messages.CANCEL_WAITING_FILLS \
  messages.SCAN_AFTER_FILL_WRITE \
  messages.WALKER_STICKY_STALE \
  messages.RESET_DRAINS_SWITCH \
  pipeline.RESERVE_AT_I2 \
  pipeline.ORDER_BYPASS_B3_B4 \
  pipeline.VALID_AT_B0 \
  pipeline.RESOLVE_IN_CHAIN_ORDER

expect.messages.CANCEL_WAITING_FILLS := direct verdict for an invalidated page after completion
expect.messages.SCAN_AFTER_FILL_WRITE := direct verdict for an invalidated page after completion
expect.messages.WALKER_STICKY_STALE := direct verdict for an invalidated page after completion
expect.messages.RESET_DRAINS_SWITCH := completion while a direct request of the old entry is outstanding
expect.pipeline.RESERVE_AT_I2 := miss queue overflow
expect.pipeline.ORDER_BYPASS_B3_B4 := verdict out of order
expect.pipeline.VALID_AT_B0 := hit on a way that was not valid when read
expect.pipeline.RESOLVE_IN_CHAIN_ORDER := one way per range

.PHONY: all models counterexamples rumur clean
.SECONDARY:

all: models counterexamples

models: $(MODELS:%=$(BUILD)/%.pass)

counterexamples: $(COUNTEREXAMPLES:%=$(BUILD)/%.found)

rumur:
	@command -v $(RUMUR) >/dev/null || apt-get install -y rumur
	@command -v $(RUMUR) >/dev/null || { echo "rumur is not installed" >&2; exit 1; }

$(BUILD)/%.c: %.m | rumur
	@mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

# model with one fix switched off
define variant
$$(BUILD)/$(1).%.m: $(1).m
	@mkdir -p $$(BUILD)
	sed 's/^  $$* : true;/  $$* : false;/' $$< > $$@
	grep -q '^  $$* : false;' $$@
endef
$(foreach model,$(MODELS),$(eval $(call variant,$(model))))

$(BUILD)/%.c: $(BUILD)/%.m | rumur
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.verifier
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states,|cover' $(BUILD)/$*.log
	touch $@

$(BUILD)/%.found: $(BUILD)/%.verifier
	! timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'error trace for the error' $(BUILD)/$*.log
	grep -q '$(expect.$*)' $(BUILD)/$*.log
	grep -E '^(Rule|Startstate)' $(BUILD)/$*.log > $(BUILD)/$*.trace
	@echo "$*: $(expect.$*)"
	touch $@

clean:
	rm -rf $(BUILD)
