# TB_TOP16=1 runs the bench on the 16-class derivative, built in a folder of its own.
TB_TOP16 ?=
TB_BUILD := $(BUILD)/tb$(if $(TB_TOP16),16)
TB_DEFINES := $(if $(TB_TOP16),+define+OTM_TOP16)
TB_BINARY := $(TB_BUILD)/obj/otm_tb
TB_MODELS := sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv
TB_SOURCES := $(shell cat tb/rtl.f) $(shell cat tb/otm_tb.f)
TB_PERIOD := +period_ns=1.25
TB_SEED ?= 1

# RUNS
TB_TESTS := workload single_flow calendar forwarding horizon eviction resets wrap quota early_drop backpressure registers
TB_ARGS_forwarding := +mgmt_phase_ps=900
TB_ARGS_resets := +mgmt_period_ns=5.03 +hold_past_clear
TB_ARGS_wrap := +mgmt_phase_ps=400
TB_ARGS_backpressure := +seed=3 +mgmt_period_ns=4.97
TB_ARGS_registers := +mgmt_phase_ps=3100

.PHONY: tb-lint tb-build tb-run tb-fourstate $(TB_TESTS:%=tb-run-%) $(TB_TESTS:%=tb-fourstate-%)

tb-lint:
	verilator --lint-only --timing -Wno-fatal --top-module otm_tb $(TB_DEFINES) $(TB_MODELS) $(TB_SOURCES)

tb-build: $(TB_BINARY)

# The RTL's assertions are evaluated, and unknown values start as sign-off starts them.
$(TB_BINARY): $(TB_MODELS) $(TB_SOURCES) tb/rtl.f tb/otm_tb.f
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module otm_tb \
	  --x-initial unique --x-assign unique $(TB_DEFINES) \
	  -Mdir $(TB_BUILD)/obj -o otm_tb $(addprefix $(CURDIR)/,$(TB_MODELS) $(TB_SOURCES)) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(TB_BUILD)/build.log; exit 1; }

# Each run passes only when its last line before the simulator's own report is BENCH PASS
# and no assertion failed.
tb-run: $(TB_TESTS:%=tb-run-%)

$(TB_TESTS:%=tb-run-%): tb-run-%: $(TB_BINARY)
	$(TB_BINARY) +test=$* $(TB_ARGS_$*) $(TB_PERIOD) > $(TB_BUILD)/$*.log 2>&1; \
	  grep -h "^FIGURE\|^MEASURE\|^MISMATCH\|%Error" $(TB_BUILD)/$*.log | head -n 24; \
	  ! grep -q "%Error\|BENCH FAIL" $(TB_BUILD)/$*.log \
	  && grep -v "^- \|^$$" $(TB_BUILD)/$*.log | tail -n 1 | grep -qx "BENCH PASS" \
	  && echo "$*: pass" || { echo "$*: FAIL"; exit 1; }

# Four-state runs in the simulator named in the tools include.
$(TB_BUILD)/fourstate.f: $(TB_MODELS) tb/rtl.f tb/otm_tb.f
	@mkdir -p $(TB_BUILD)
	printf '%s\n' $(TB_DEFINES) $(addprefix $(CURDIR)/,$(TB_MODELS) $(TB_SOURCES)) > $@

tb-fourstate: $(TB_TESTS:%=tb-fourstate-%)

# A failed assertion there shows only in the exit status, since the bench still prints its verdict.
$(TB_TESTS:%=tb-fourstate-%): tb-fourstate-%: $(TB_BUILD)/fourstate.f
	cd $(TB_BUILD) && $(SIM_FOURSTATE) $(SIM_FOURSTATE_ARGS) +test=$* $(TB_ARGS_$*) $(TB_PERIOD) > fourstate_$*.log 2>&1; \
	  status=$$?; tail -n 1 fourstate_$*.log | grep -qx "BENCH PASS" && [ $$status -eq 0 ] \
	  && echo "$*: pass" || { echo "$*: FAIL (exit $$status)"; exit 1; }
