# PROTOCOL MODELS

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 2
RUMUR_FLAGS := --quiet --threads $(MODEL_THREADS) --deadlock-detection off
MODEL_CFLAGS := -O2 -mcx16

# MODELS THAT MUST PASS
MODEL_PASS := messages pipeline

.PHONY: model model-clean

model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_PASS)))

# FAULTS THAT MUST BE CAUGHT
# The option is turned off in a copy of the model, and that run must stop
# with the given message, so that a model which checks nothing cannot pass.
define model_fault
model: $(MODEL_BUILD)/$(1)_no_$(2).caught

$(MODEL_BUILD)/$(1)_no_$(2).m: $(MODEL_DIR)/$(1).m
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\( *$(2):\) true;/\1 false;/' $$< > $$@
	grep -q '^ *$(2): false;' $$@

$(MODEL_BUILD)/$(1)_no_$(2).caught: $(MODEL_BUILD)/$(1)_no_$(2).verifier
	@if $$< > $(MODEL_BUILD)/$(1)_no_$(2).log 2>&1; then \
	  echo "model $(1) without $(2): no error found"; exit 1; \
	fi
	@grep -q '$(3)' $(MODEL_BUILD)/$(1)_no_$(2).log || \
	  { echo "model $(1) without $(2): unexpected error, see $(MODEL_BUILD)/$(1)_no_$(2).log"; exit 1; }
	@echo "model $(1) without $(2): caught, $(3)"
	@touch $$@
endef

$(eval $(call model_fault,messages,TOP_RECHECK,held data lies inside the window))
$(eval $(call model_fault,messages,ACK_WAITS,no sender is ahead of a port head copy))
$(eval $(call model_fault,pipeline,TOP_RECHECK,valid data lies inside the window))

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@start=$$(date +%s); \
	if ! $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  grep -A3 "error trace for" $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	grep -q "No error found" $(MODEL_BUILD)/$*.log; \
	echo "model $*: pass, $$(grep ' states, ' $(MODEL_BUILD)/$*.log | awk '{print $$1}') states, $$(( $$(date +%s) - start )) s"; \
	touch $@

.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model-clean:
	rm -rf $(MODEL_BUILD)
