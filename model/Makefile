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
# to show that the checks can fail. The credit variants run without requests
# on the two modelled sets, because the queue's fill does not depend on them.
variants: | $(BUILD)
	./variant.sh $(BUILD) register_port LOW_SEEN_BY_PORT false "access started without a live request"
	./variant.sh $(BUILD) register_port MGMT_RESET_ASYNC_IN_CLK false "access started during the management reset"
	./variant.sh $(BUILD) register_port CORE_RESET_CLEARS_PORT true "acknowledge dropped while the request is high"
	./variant.sh $(BUILD) flow_pipeline CAPTURE_STAGE8 false "stage 5 has no word"
	./variant.sh $(BUILD) flow_pipeline CAPTURE_STAGE9 false "stage 5 has no word"
	./variant.sh $(BUILD) flow_pipeline STAGE6_TAKES_TWO_AHEAD false "stage 6 sees a stale word"
	./variant.sh $(BUILD) flow_pipeline NEAR_OPS_KEEP_READ false "read decided in stage 3 disagrees"
	./variant.sh $(BUILD) flow_pipeline AGER_SUPPRESSES_READ false "read decided in stage 3 disagrees"
	./variant.sh $(BUILD) flow_pipeline HOLD_FROM_STAGE3 false "read decided in stage 3 disagrees"
	./variant.sh $(BUILD) flow_pipeline MATCH_AGER_ENTRY false "two queue entries for one set"
	./variant.sh $(BUILD) flow_pipeline AGER_WAITS_FOR_QUEUE false "two queue entries for one set"
	./variant.sh $(BUILD) flow_pipeline AGER_WAITS_FOR_BANK false "two reads of the bank in one cycle"
	./variant.sh $(BUILD) flow_pipeline CREDIT_COUNTS_HEADS false "write queue overflow" MAX_IN_FLIGHT=0
	./variant.sh $(BUILD) flow_pipeline INJECT_WAITS_FOR_CREDIT false "write queue overflow" MAX_IN_FLIGHT=0

clean:
	rm -rf $(BUILD)
