# SCAN SHIFT
SCAN_BUILD := $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/otm_slice/final.v
SCAN_TOP_NETLIST ?= $(BUILD)/otm_top/final.v
SCAN_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
SCAN_KIT_CELLS = $(sort $(wildcard $(SCAN_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MACROS := $(CURDIR)/sim/fakeram_256x128.sv $(CURDIR)/sim/fakeregfile_128x64.sv
SCAN_TRACE = python3 $(CURDIR)/tests/scan/scan_chains.py
SCAN_BENCH := $(CURDIR)/tests/scan/scan_shift_tb.sv

.PHONY: scan-shift-slice scan-shift-top scan-shift-selftest

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same function,
# so they are simulated with copies renamed to their flavour. The file that holds the kit's
# primitives goes first, because the sequential cells instantiate them without names.
$(SCAN_BUILD)/cells.f: $(SCAN_KIT_CELLS)
	@test -n "$(SCAN_KIT_CELLS)" || { echo "SCAN FAIL: no cell models under $(SCAN_PLATFORM)/verilog/stdcell"; exit 1; }
	@mkdir -p $(SCAN_BUILD)/cells
	@for vt in L SL; do for file in $(SCAN_KIT_CELLS); do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(SCAN_BUILD)/cells/$$(basename $$file .v)_$$vt.v; \
	done; done
	@{ printf '%s\n' $(SCAN_KIT_CELLS) | grep INVBUF; printf '%s\n' $(SCAN_KIT_CELLS) | grep -v INVBUF; \
	  ls $(abspath $(SCAN_BUILD))/cells/*.v; } > $@

# RUNS
# scan_run LEVEL, NETLIST, TRACE OPTIONS, EXTRA NETLISTS traces the chains, then shifts through
# them. The simulator's options for a gate-level netlist come from the tools include.
define scan_run
	@test -f $(2) || { echo "SCAN FAIL: no netlist $(2)"; exit 1; }
	@rm -rf $(SCAN_BUILD)/$(1) && mkdir -p $(SCAN_BUILD)/$(1)
	@$(SCAN_TRACE) trace $(2) --top otm_$(1) $(3) --models $(SCAN_KIT_CELLS) $(SCAN_MACROS) \
	  --report $(SCAN_BUILD)/$(1)/chains.rpt --include $(SCAN_BUILD)/$(1)/chains.svh || { echo "SCAN FAIL: trace of $(2)"; exit 1; }
	@cd $(SCAN_BUILD)/$(1) && start=$$(date +%s.%N) && \
	  { $(SIM_FOURSTATE) $(SIM_FOURSTATE_NETLIST_ARGS) -f ../cells.f $(SCAN_MACROS) $(4) $(abspath $(2)) $(SCAN_BENCH) \
	    -I . --top scan_shift_tb > shift.log 2>&1; status=$$?; } ; \
	  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	  grep "^SCAN" shift.log; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^SCAN' shift.log | tail -n 1)" = "SCAN PASS" ]; then \
	    echo "scan-shift-$(1): pass in $$seconds s"; \
	  else \
	    tail -n 5 shift.log; echo "scan-shift-$(1): FAIL (exit $$status) in $$seconds s"; exit 1; \
	  fi
endef

scan-shift-slice: $(SCAN_BUILD)/cells.f
	$(call scan_run,slice,$(SCAN_SLICE_NETLIST),,)

scan-shift-top: $(SCAN_BUILD)/cells.f
	@test -f $(SCAN_SLICE_NETLIST) || { echo "SCAN FAIL: no slice netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	$(call scan_run,top,$(SCAN_TOP_NETLIST),--block $(SCAN_SLICE_NETLIST),$(abspath $(SCAN_SLICE_NETLIST)))

# SELF-TEST
# Each broken copy of the slice must fail twice: in the trace, and in the shift checked
# against the intact netlist's trace, so that the bench is seen to fail on its own.
SCAN_BREAKS := tie:2:500 open:3:100 skip:1:700

scan-shift-selftest: $(SCAN_BUILD)/cells.f
	@test -f $(SCAN_SLICE_NETLIST) || { echo "SCAN FAIL: no netlist $(SCAN_SLICE_NETLIST)"; exit 1; }
	@rm -rf $(SCAN_BUILD)/selftest && mkdir -p $(SCAN_BUILD)/selftest
	@$(SCAN_TRACE) trace $(SCAN_SLICE_NETLIST) --top otm_slice --models $(SCAN_KIT_CELLS) $(SCAN_MACROS) \
	  --include $(SCAN_BUILD)/selftest/chains.svh > $(SCAN_BUILD)/selftest/intact.rpt \
	  || { echo "SCAN FAIL: the intact slice does not trace"; exit 1; }
	@cd $(SCAN_BUILD)/selftest && for entry in $(SCAN_BREAKS); do \
	  IFS=: read mode chain position <<< "$$entry"; \
	  $(SCAN_TRACE) break $(abspath $(SCAN_SLICE_NETLIST)) --top otm_slice --models $(SCAN_KIT_CELLS) $(SCAN_MACROS) \
	    --mode $$mode --chain $$chain --position $$position --out $$mode.v || exit 1; \
	  $(SCAN_TRACE) trace $$mode.v --top otm_slice --models $(SCAN_KIT_CELLS) $(SCAN_MACROS) > $$mode.rpt; \
	  trace_status=$$?; \
	  $(SIM_FOURSTATE) $(SIM_FOURSTATE_NETLIST_ARGS) -f ../cells.f $(SCAN_MACROS) $$mode.v $(SCAN_BENCH) \
	    -I . --top scan_shift_tb > $$mode.log 2>&1; \
	  shift_status=$$?; \
	  grep "^FAIL" $$mode.rpt | head -n 2 | sed "s/^FAIL /  trace: /"; \
	  grep "^SCAN chain $$chain:" $$mode.log | sed "s/^SCAN /  shift: /"; \
	  if [ $$trace_status -ne 0 ] && grep -qx "TRACE FAIL" $$mode.rpt \
	     && [ $$shift_status -ne 0 ] && grep -q "^SCAN FAIL" $$mode.log; then \
	    echo "selftest $$mode on chain $$chain: caught by trace and shift"; \
	  else \
	    echo "selftest $$mode on chain $$chain: FAIL, missed (trace exit $$trace_status, shift exit $$shift_status)"; exit 1; \
	  fi; \
	done
