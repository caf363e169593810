$(if $(SLICE_RESULTS),,$(error scripts/targets.mk needs flow/flow.mk to be included first))

TARGETS_EXE ?= openroad
TARGETS_PLATFORM := $(FLOW_HOME)/platforms/asap7
TARGETS_WORK := $(OTM_ROOT)/build/targets
SLICE_FINAL_DEF ?= $(SLICE_RESULTS)/6_final.def
TOP_FINAL_DEF ?= $(TOP_RESULTS)/6_final.def

CHECK_TARGETS = PLATFORM_DIR=$(TARGETS_PLATFORM) \
  $(TARGETS_EXE) -exit -no_init -no_splash -threads 1 $(OTM_ROOT)/scripts/check_targets.tcl
SLICE_TARGETS = TARGET_LEVEL=otm_slice TARGET_LEFS="$(TARGETS_PLATFORM)/lef/fakeram_256x128.lef"
TOP_TARGETS = TARGET_LEVEL=otm_top \
  TARGET_LEFS="$(TARGETS_PLATFORM)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/otm_slice.lef"

.PHONY: check-targets check-targets-selftest flat-timing

# TARGETS ON THE ROUTED LEVELS
# Both levels are checked before the verdict, so that one report shows every miss.
check-targets: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	mkdir -p $(TARGETS_WORK)
	status=0; \
	$(SLICE_TARGETS) TARGET_DEF=$(SLICE_FINAL_DEF) $(CHECK_TARGETS) > $(TARGETS_WORK)/otm_slice.log 2>&1 || status=1; \
	$(TOP_TARGETS) TARGET_DEF=$(TOP_FINAL_DEF) $(CHECK_TARGETS) > $(TARGETS_WORK)/otm_top.log 2>&1 || status=1; \
	grep -h "^TARGET \|^CHECK ERROR \|^targets of " $(TARGETS_WORK)/otm_slice.log $(TARGETS_WORK)/otm_top.log; \
	exit $$status

# SELF-TEST
# Each case changes one thing in a copy of a routed level, and the check must
# fail and name the target that the change breaks.
SELFTEST := $(TARGETS_WORK)/selftest

define target_must_fail
if ! $(2) TARGET_DEF=$(3) $(CHECK_TARGETS) > $(SELFTEST)/$(1).log 2>&1 && \
  grep "^TARGET FAIL $(4) " $(SELFTEST)/$(1).log; then \
  echo "SELFTEST PASS $(1)"; else echo "SELFTEST FAIL $(1)"; touch $(SELFTEST)/failed; fi
endef

check-targets-selftest: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)

# slice wire on M6
	awk '/^NETS / {nets = 1} /^END NETS/ {nets = 0} nets && !moved && / NEW M3 / {sub(/ NEW M3 /, " NEW M6 "); moved = 1} {print}' \
	  $(SLICE_FINAL_DEF) > $(SELFTEST)/slice_m6.def
	$(call target_must_fail,slice_m6,$(SLICE_TARGETS),$(SELFTEST)/slice_m6.def,otm_slice_layers)

# every slice cell SLVT
	awk '/^COMPONENTS / {cells = 1} /^END COMPONENTS/ {cells = 0} cells {sub(/_ASAP7_75t_[RL] /, "_ASAP7_75t_SL ")} {print}' \
	  $(SLICE_FINAL_DEF) > $(SELFTEST)/slice_slvt.def
	$(call target_must_fail,slice_slvt,$(SLICE_TARGETS),$(SELFTEST)/slice_slvt.def,otm_slice_slvt)

# slice die twice as tall, with a second set of rows
	awk '/^DIEAREA/ {height = $$8; $$8 = 2 * height} /^ROW / {print; $$2 = $$2 "_upper"; $$5 = $$5 + height} {print}' \
	  $(SLICE_FINAL_DEF) > $(SELFTEST)/slice_tall.def
	$(call target_must_fail,slice_tall,$(SLICE_TARGETS),$(SELFTEST)/slice_tall.def,otm_slice_utilization)

# placed slice without wires
	$(call target_must_fail,slice_unrouted,$(SLICE_TARGETS),$(SLICE_RESULTS)/3_place.def,otm_slice_layers)

# slice layout cut short
	head -c 20000000 $(SLICE_FINAL_DEF) > $(SELFTEST)/slice_cut.def
	$(call target_must_fail,slice_cut,$(SLICE_TARGETS),$(SELFTEST)/slice_cut.def,otm_slice_utilization)

# missing slice layout
	$(call target_must_fail,slice_missing,$(SLICE_TARGETS),$(SELFTEST)/missing.def,otm_slice_utilization)

# u_slice1 4.308 um east, a channel of about 15 um
	awk '$$2 == "u_slice1" && $$3 == "otm_slice" {$$7 = $$7 + 4308} {print}' $(TOP_FINAL_DEF) > $(SELFTEST)/top_wide.def
	$(call target_must_fail,top_wide,$(TOP_TARGETS),$(SELFTEST)/top_wide.def,otm_top_channels)

# u_slice1 1 um east, unequal channels under 12 um
	awk '$$2 == "u_slice1" && $$3 == "otm_slice" {$$7 = $$7 + 1000} {print}' $(TOP_FINAL_DEF) > $(SELFTEST)/top_unequal.def
	$(call target_must_fail,top_unequal,$(TOP_TARGETS),$(SELFTEST)/top_unequal.def,otm_top_channels)

# top signal wire on M8
	awk '/^NETS / {nets = 1} /^END NETS/ {nets = 0} nets && !moved && / NEW M4 / {sub(/ NEW M4 /, " NEW M8 "); moved = 1} {print}' \
	  $(TOP_FINAL_DEF) > $(SELFTEST)/top_m8.def
	$(call target_must_fail,top_m8,$(TOP_TARGETS),$(SELFTEST)/top_m8.def,otm_top_layers)

# every top cell SLVT
	awk '/^COMPONENTS / {cells = 1} /^END COMPONENTS/ {cells = 0} cells {sub(/_ASAP7_75t_[RL] /, "_ASAP7_75t_SL ")} {print}' \
	  $(TOP_FINAL_DEF) > $(SELFTEST)/top_slvt.def
	$(call target_must_fail,top_slvt,$(TOP_TARGETS),$(SELFTEST)/top_slvt.def,otm_top_slvt)

	test ! -e $(SELFTEST)/failed

# FLAT TIMING
# The top and the four slices are linked as one netlist, each slice with its own
# parasitics under its instance, and timed in one session a mode and corner.
FLAT_STA ?= sta
FLAT_WORK := $(OTM_ROOT)/build/flat_timing
FLAT_SIGNOFF ?= $(OTM_ROOT)/build/signoff
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF
FLAT_RUNS := $(addprefix flat-timing-,$(FLAT_SESSIONS))
flat_mode = $(word 1,$(subst -, ,$*))
flat_corner = $(word 2,$(subst -, ,$*))

FLAT_DESIGN ?= otm_top
FLAT_SDC_func := $(OTM_ROOT)/constraints/otm_top.sdc
FLAT_SDC_shift := $(OTM_ROOT)/constraints/otm_top_shift.sdc
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/otm_slice/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/otm_top/layout/final.v
FLAT_SLICE_SPEF ?= $(FLAT_SIGNOFF)/otm_slice/parasitics/$(flat_corner).spef
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/otm_top/parasitics/$(flat_corner).spef

.PHONY: $(FLAT_RUNS)

$(FLAT_RUNS): flat-timing-%:
	mkdir -p $(FLAT_WORK)
	rm -f $(FLAT_WORK)/$*.txt $(FLAT_WORK)/$*.rpt $(FLAT_WORK)/$*.status
	PLATFORM_DIR=$(TARGETS_PLATFORM) FLAT_DESIGN=$(FLAT_DESIGN) FLAT_MODE=$(flat_mode) FLAT_CORNER=$(flat_corner) \
	  FLAT_MACROS="fakeram_256x128 fakeregfile_128x64" FLAT_SDC=$(FLAT_SDC_$(flat_mode)) \
	  FLAT_NETLISTS="$(FLAT_SLICE_NETLIST) $(FLAT_TOP_NETLIST)" FLAT_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_BLOCK_SPEFS="$(foreach slice,0 1 2 3,u_slice$(slice) $(FLAT_SLICE_SPEF))" FLAT_OUT=$(FLAT_WORK)/$* \
	  $(FLAT_STA) -no_init -no_splash -threads 1 -exit $(OTM_ROOT)/scripts/flat_timing.tcl > $(FLAT_WORK)/$*.log 2>&1; \
	echo $$? > $(FLAT_WORK)/$*.status
	grep "^FLAT " $(FLAT_WORK)/$*.log || tail -n 5 $(FLAT_WORK)/$*.log

# A session that stops early still leaves its line in the summary.
flat-timing: $(FLAT_RUNS)
	{ printf "%-6s %-6s %10s %10s %10s %10s  %s\n" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" result; \
	  for run in $(FLAT_SESSIONS); do \
	    if [ -s $(FLAT_WORK)/$$run.txt ]; then head -n 1 $(FLAT_WORK)/$$run.txt; \
	    else echo "$$run stopped before its result, see $$run.log"; fi; \
	  done; \
	  echo; echo "Slack in ps, $(FLAT_DESIGN) with its four otm_slice instances flat, parasitics of both levels."; echo; \
	  for run in $(FLAT_SESSIONS); do tail -n +2 $(FLAT_WORK)/$$run.txt 2>/dev/null; done; \
	} > $(FLAT_WORK)/summary.txt
	cat $(FLAT_WORK)/summary.txt
	for run in $(FLAT_SESSIONS); do [ "$$(cat $(FLAT_WORK)/$$run.status 2>/dev/null)" = 0 ] || exit 1; done
