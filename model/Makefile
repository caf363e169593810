BUILD := ../build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --pack-state off
CC := cc
CFLAGS := -std=c11 -O2 -mcx16
LIMIT := 300

MODELS := register_port flow_pipeline

.PHONY: all check variants clean $(MODELS:%=run-%)

all: check variants

check: $(MODELS:%=run-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(MODELS:%=run-%): run-%: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "states, .* rules fired" $(BUILD)/$*.log

# VARIANTS

# Each variant reverts one design choice and must give its counterexample,
# to show that the checks can fail.
variants: | $(BUILD)
	./variant.sh $(BUILD) register_port LOW_SEEN_BY_PORT false "access started without a live request"
	./variant.sh $(BUILD) register_port MGMT_RESET_ASYNC_IN_CLK false "access started during the management reset"
	./variant.sh $(BUILD) register_port CORE_RESET_CLEARS_PORT true "acknowledge dropped while the request is high"
	./variant.sh $(BUILD) flow_pipeline CAPTURE_TAKES_PUSH false "update uses a bank word that was never read"
	./variant.sh $(BUILD) flow_pipeline APPEND_ON_DRAINING_HEAD false "newest copy of every set is the table state"

clean:
	rm -rf $(BUILD)
