# Oswestry-TM build: simulation, synthesis, layout and sign-off for otm_slice and otm_top.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
BENCH_JOBS ?= 8
SIGNOFF_JOBS ?= 8
# --release for a release run: the same checks, with nothing allowed to stay open.
SIGNOFF_FLAGS ?=

-include tools/tools.mk
-include flow/flow.mk
-include flow/eco.mk
-include scripts/targets.mk
-include tb/tb.mk
-include tests/scan/scan.mk
-include scripts/kit.mk
-include flow/top16.mk
-include flow/views.mk

.PHONY: help ci model xcheck xcheck-selftest bench-slice bench-top bench-top16 equiv-placed-slice early-slice early-top early-top16 signoff-slice signoff-top signoff \
  clock-report clock-report-selftest signoff-layout-checks signoff-eco signoff-slice-eco layout-top16 signoff-top16-layout signoff-top16 \
  signoff-frozen eco-layouts signoff-views release layout-digests layout-digests-selftest

help:
	@echo "make ci            checks run on every landing (about 20 minutes)"
	@echo "make signoff       every level from a clean checkout to GDS, then the sign-off command, the kit-update ECO and its sign-off"
	@echo "make release       make signoff with the sign-off command's release bars, for a release commit"
	@echo "make views         hand-off views of each level, frozen and after the ECO, under build/views"
	@echo "make model         the Murphi models of the register port and the slice pipeline"

# FUNCTION
bench-slice:
	signoff run signoff/otm_slice.toml --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/ci-slice -j $(BENCH_JOBS)

bench-top:
	signoff run signoff/otm_top.toml --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/ci-top -j $(BENCH_JOBS)

# The twelve runs on the 16-class top.
bench-top16: kit-cells
	signoff run signoff/otm_top16.toml --only lock,design,bench --out $(BUILD)/signoff/ci-top16 -j $(BENCH_JOBS)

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

early-top16: synth-top16
	signoff run signoff/otm_top16.toml --early $(BUILD)/otm_top16/synth.v --out $(BUILD)/signoff/early-top16

# CLOCK TREES
# Insertion delay and skew at the registers, the port registers and the macro
# clock pins of each routed level, with the sign-off run's parasitics.
PLATFORM_ASAP7 := $(FLOW_HOME)/platforms/asap7
CLOCK_REPORT = PLATFORM_DIR=$(PLATFORM_ASAP7) openroad -exit -no_init scripts/clock_report.tcl
CLOCK_SLICE = CLOCK_LEVEL=otm_slice CLOCK_DEF=$(BUILD)/otm_slice/final.def CLOCK_SDC=constraints/otm_slice.sdc \
  CLOCK_LEFS=$(PLATFORM_ASAP7)/lef/fakeram_256x128.lef CLOCK_LIBS=$(PLATFORM_ASAP7)/lib/NLDM/fakeram_256x128.lib
CLOCK_TOP = CLOCK_LEVEL=otm_top CLOCK_DEF=$(BUILD)/otm_top/final.def CLOCK_SDC=constraints/otm_top.sdc \
  CLOCK_LEFS="$(PLATFORM_ASAP7)/lef/fakeregfile_128x64.lef $(BUILD)/otm_slice/views/otm_slice.lef"

clock-report:
	mkdir -p $(BUILD)/clock
	for corner in SS FF; do \
	  $(CLOCK_SLICE) CLOCK_CORNER=$$corner CLOCK_SPEF=$(BUILD)/signoff/otm_slice/parasitics/$$corner.spef \
	    $(CLOCK_REPORT) > $(BUILD)/clock/otm_slice_$$corner.log 2>&1 || { tail -3 $(BUILD)/clock/otm_slice_$$corner.log; exit 1; }; \
	  view=$$( [ $$corner = SS ] && echo slow || echo fast ); \
	  $(CLOCK_TOP) CLOCK_CORNER=$$corner CLOCK_SPEF=$(BUILD)/signoff/otm_top/parasitics/$$corner.spef \
	    CLOCK_LIBS="$(PLATFORM_ASAP7)/lib/NLDM/fakeregfile_128x64.lib $(BUILD)/otm_slice/views/otm_slice_$$view.lib" \
	    $(CLOCK_REPORT) > $(BUILD)/clock/otm_top_$$corner.log 2>&1 || { tail -3 $(BUILD)/clock/otm_top_$$corner.log; exit 1; }; \
	done
	grep -h "^CLOCK\|^clk\|^mgmt_clk" $(BUILD)/clock/*.log

# With clk made a virtual clock no register is clocked, which the report must refuse.
clock-report-selftest:
	mkdir -p $(BUILD)/clock
	sed 's/^create_clock -name clk -period 1250 \[get_ports clk\]$$/create_clock -name clk -period 1250/' \
	  constraints/otm_slice.sdc > $(BUILD)/clock/no_clock.sdc
	! cmp -s constraints/otm_slice.sdc $(BUILD)/clock/no_clock.sdc
	! $(CLOCK_SLICE) CLOCK_SDC=$(BUILD)/clock/no_clock.sdc CLOCK_CORNER=SS \
	  CLOCK_SPEF=$(BUILD)/signoff/otm_slice/parasitics/SS.spef $(CLOCK_REPORT) > $(BUILD)/clock/selftest.log 2>&1
	grep "CLOCK FAIL" $(BUILD)/clock/selftest.log

# SIGN-OFF
# Each level is rebuilt to GDS first. The project's own checks that need only
# the layouts run before the sign-off command, and those that read its
# parasitics after it. Once both frozen levels are routed, the frozen sign-off,
# the ECO with its sign-off, and the hand-off views run side by side, each
# sign-off run on seven cores.
#
# The top's run at freeze and its run after the ECO take turns, holding one
# lock file, and the 16-class top's run goes beside whichever holds it. Each
# top-level run holds 8 to 9 GB in the sign-off command itself, and three at
# once, with their tools, ran the 47 GB build machine out of memory (runs/,
# release 1.1).
TOP_RUN_LOCK := $(BUILD)/top-signoff.lock

signoff-slice: route-slice views-slice
	signoff run signoff/otm_slice.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-top: signoff-slice route-top
	mkdir -p $(BUILD)
	flock $(TOP_RUN_LOCK) signoff run signoff/otm_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS)

signoff-layout-checks: route-slice route-top
	$(MAKE) --no-print-directory -j1 scan-shift-slice scan-shift-top scan-shift-selftest check-targets check-targets-selftest \
	  xcheck xcheck-selftest

signoff-frozen: signoff-layout-checks signoff-top
	$(MAKE) --no-print-directory -j2 flat-timing
	$(MAKE) --no-print-directory -j1 clock-report clock-report-selftest

signoff:
	$(MAKE) --no-print-directory -k -j5 SIGNOFF_JOBS=7 signoff-frozen signoff-eco signoff-views signoff-top16

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# ECO
# The kit update, applied by ECO to the frozen routed levels, and judged by
# their own configurations on the updated kit.
eco-layouts: route-slice route-top
	$(MAKE) --no-print-directory -j1 eco-slice eco-top eco-check eco-check-selftest

# The top's ECO run and the 16-class top's run read the slice's report, so
# they follow it; each verdict is reached even if the slice's fails, and then
# the project's checks of the ECO.
signoff-slice-eco: eco-layouts
	rm -f $(BUILD)/signoff-slice-eco.failed
	signoff run signoff/otm_slice_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || touch $(BUILD)/signoff-slice-eco.failed

signoff-eco: signoff-slice-eco
	rm -f $(BUILD)/signoff-eco.failed
	test ! -e $(BUILD)/signoff-slice-eco.failed || touch $(BUILD)/signoff-eco.failed
	flock $(TOP_RUN_LOCK) signoff run signoff/otm_top_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	  || touch $(BUILD)/signoff-eco.failed
	$(MAKE) --no-print-directory -j1 eco-project-checks || touch $(BUILD)/signoff-eco.failed
	test ! -e $(BUILD)/signoff-eco.failed

# THE 16-CLASS TOP
# Laid out on four threads beside the released levels' sign-off, once the
# slice's ECO views are written; then its own checks, the sign-off command
# and the checks that read its parasitics.
layout-top16: eco-layouts
	$(MAKE) --no-print-directory -j1 route-top16 views-top16

# Its checks of the layout run while the slice's ECO run ends; a failure is
# marked and counted after the sign-off run.
signoff-top16-layout: layout-top16
	rm -f $(BUILD)/top16-layout-checks.failed
	$(MAKE) --no-print-directory -j1 top16-layout-checks || touch $(BUILD)/top16-layout-checks.failed

signoff-top16: signoff-slice-eco signoff-top16-layout
	rm -f $(BUILD)/signoff-top16.failed
	test ! -e $(BUILD)/signoff-slice-eco.failed || touch $(BUILD)/signoff-top16.failed
	test ! -e $(BUILD)/top16-layout-checks.failed || touch $(BUILD)/signoff-top16.failed
	signoff run signoff/otm_top16.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) || touch $(BUILD)/signoff-top16.failed
	$(MAKE) --no-print-directory -j1 top16-signoff-checks || touch $(BUILD)/signoff-top16.failed
	test ! -e $(BUILD)/signoff-top16.failed

signoff-views: eco-layouts layout-top16
	$(MAKE) --no-print-directory -j1 views

# LAYOUT DIGESTS
# The released levels must rebuild exactly, and the 16-class top's digests are
# recorded with its release. DEF files compare as they are; a GDS file holds
# the time of its writing, which the digest sets to zero.
RELEASED_LAYOUTS := $(foreach level,otm_slice otm_top otm_slice_eco otm_top_eco,$(BUILD)/$(level)/final)

layout-digests: eco-layouts layout-top16
	sha256sum $(addsuffix .def,$(RELEASED_LAYOUTS) $(BUILD)/otm_top16/final)
	python3 scripts/gds_digest.py $(addsuffix .gds,$(RELEASED_LAYOUTS) $(BUILD)/otm_top16/final)

# A GDS file cut short must fail, and one changed byte must change the digest.
layout-digests-selftest: route-slice
	mkdir -p $(BUILD)/digest-selftest
	head -c 100000 $(BUILD)/otm_slice/final.gds > $(BUILD)/digest-selftest/cut.gds
	! python3 scripts/gds_digest.py $(BUILD)/digest-selftest/cut.gds
	python3 -c "import sys; d = bytearray(open(sys.argv[1], 'rb').read()); d[-100] ^= 1; open(sys.argv[2], 'wb').write(d)" \
	  $(BUILD)/otm_slice/final.gds $(BUILD)/digest-selftest/flipped.gds
	python3 scripts/gds_digest.py $(BUILD)/otm_slice/final.gds | cut -d' ' -f1 > $(BUILD)/digest-selftest/good.txt
	python3 scripts/gds_digest.py $(BUILD)/digest-selftest/flipped.gds | cut -d' ' -f1 > $(BUILD)/digest-selftest/flipped.txt
	! cmp -s $(BUILD)/digest-selftest/good.txt $(BUILD)/digest-selftest/flipped.txt

ci:
	bash scripts/ci.sh
