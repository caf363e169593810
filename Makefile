# Oswestry-TM build: simulation, synthesis, layout and sign-off for otm_slice and otm_top.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

-include tools/tools.mk
-include flow/flow.mk
-include tb/tb.mk

.PHONY: help ci model xcheck xcheck-selftest bench-slice bench-top equiv-placed-slice early-slice early-top signoff-slice signoff-top signoff

help:
	@echo "make ci            checks run on every landing (about 20 minutes)"
	@echo "make signoff       every level from a clean checkout to GDS, then the sign-off command"
	@echo "make model         the Murphi models of the register port and the slice pipeline"

# FUNCTION
bench-slice:
	signoff run signoff/otm_slice.toml --only lock,design,bench,mutants,faults --out $(BUILD)/signoff/ci-slice -j 8

bench-top:
	signoff run signoff/otm_top.toml --only lock,design,bench,mutants,faults --out $(BUILD)/signoff/ci-top -j 8

# FOUR-STATE RESET CHECK
XCHECK_FILES = $(shell cat tb/rtl.f 2>/dev/null) sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv sim/ICGx1_ASAP7_75t_R.sv

xcheck:
	mkdir -p $(BUILD)/xcheck
	cd $(BUILD)/xcheck && $(SIM_FOURSTATE) $(addprefix $(CURDIR)/,$(XCHECK_FILES)) $(CURDIR)/tests/xcheck/otm_xcheck_tb.sv --top otm_xcheck_tb --seed 1 > xcheck.log 2>&1; status=$$?; tail -3 xcheck.log; exit $$status

xcheck-selftest:
	mkdir -p $(BUILD)/xcheck-bad
	cd $(BUILD)/xcheck-bad && ! $(SIM_FOURSTATE) $(CURDIR)/tests/xcheck/bad_top.sv $(CURDIR)/tests/xcheck/otm_xcheck_tb.sv --top otm_xcheck_tb --seed 1 > xcheck.log 2>&1
	grep -q "XCHECK FAIL" $(BUILD)/xcheck-bad/xcheck.log

# MODELS
model:
	$(MAKE) -C model

# EQUIVALENCE OF THE PLACED SLICE
# The netlist after global placement carries the scan flops and stitched chains.
equiv-placed-slice: place-slice
	$(MAKE) --no-print-directory equiv-slice EQUIV_NETLIST=$(BUILD)/otm_slice/placed.v

# CONSTRAINTS BEFORE ROUTING
early-slice: place-slice
	signoff run signoff/otm_slice.toml --early $(BUILD)/otm_slice/placed.def

early-top: synth-top
	signoff run signoff/otm_top.toml --early $(BUILD)/otm_top/synth.v

# SIGN-OFF
signoff-slice:
	signoff run signoff/otm_slice.toml

signoff-top: signoff-slice
	signoff run signoff/otm_top.toml

signoff: signoff-top

ci:
	bash scripts/ci.sh
