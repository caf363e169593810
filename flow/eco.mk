$(if $(SLICE_RESULTS),,$(error flow/eco.mk needs flow/flow.mk to be included first))

ECO_KIT ?= $(OTM_ROOT)/build/kit
ECO_CORES ?= 4
SLICE_ECO := $(OTM_ROOT)/build/otm_slice_eco
TOP_ECO := $(OTM_ROOT)/build/otm_top_eco
SLICE_ECO_RESULTS := $(SLICE_ECO)/flow/results/asap7/otm_slice/eco
TOP_ECO_RESULTS := $(TOP_ECO)/flow/results/asap7/otm_top/eco
SLICE_ECO_VIEWS := $(SLICE_ECO)/views
TOP_ECO_VIEWS := $(TOP_ECO)/views

# The updated kit's Liberty, router RC and extraction rules stand in for the
# platform's. The macros keep their views from the platform.
ORFS_ECO = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(ECO_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' OTM_ROOT=$(OTM_ROOT) FLOW_VARIANT=eco \
  LIB_DIR=$(ECO_KIT)/lib/NLDM LAYER_PARASITICS_FILE=$(ECO_KIT)/setRC.tcl RCX_RULES=$(ECO_KIT)/rcx_patterns.rules \
  ECO_BANNED=$(ECO_KIT)/banned_cells.tsv
# The slice's slow timing model gives its worst internal path as the clock
# pin's minimum period, which the tops check against 1,250 ps. The slice's
# repair after the edit therefore aims 40 ps inside the clock; without the
# margin the finish-time loop ended 3.8 ps short in the model.
ORFS_SLICE_ECO = $(ORFS_ECO) DESIGN_CONFIG=$(FLOW_DIR)/otm_slice/config.mk WORK_HOME=$(SLICE_ECO)/flow \
  ECO_START=$(SLICE_RESULTS)/6_final.odb SETUP_SLACK_MARGIN=40
ORFS_TOP_ECO = $(ORFS_ECO) DESIGN_CONFIG=$(FLOW_DIR)/otm_top/config.mk WORK_HOME=$(TOP_ECO)/flow \
  ECO_START=$(TOP_RESULTS)/6_final.odb SLICE_VIEWS=$(SLICE_ECO_VIEWS)

.PHONY: eco-slice eco-top eco-check eco-check-selftest pictures-eco eco-project-checks

# UPDATED KIT
# The kit is written once both frozen levels are routed, from their layer mix.
$(ECO_KIT)/banned_cells.tsv: $(OTM_ROOT)/scripts/kit_update.py
	$(MAKE) --no-print-directory kit

# SLICE
# The frozen databases are not prerequisites, since make would rebuild them
# from synthesis. Each rule checks that its start is there.
ECO_SCRIPTS := $(FLOW_DIR)/eco.mk $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/cts_pre.tcl $(FLOW_DIR)/route_repair.tcl \
  $(ECO_KIT)/banned_cells.tsv

$(SLICE_ECO_RESULTS)/6_final.odb: $(ECO_SCRIPTS) $(FLOW_DIR)/otm_slice/config.mk
	test -f $(SLICE_RESULTS)/6_final.odb
	$(ORFS_SLICE_ECO) RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=eco run
	$(ORFS_SLICE_ECO) do-gds
	cp $(SLICE_ECO_RESULTS)/6_final.def $(SLICE_ECO)/final.def
	cp $(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_ECO)/final.gds
	cp $(SLICE_ECO_RESULTS)/6_final.v $(SLICE_ECO)/final.v
	cat $(SLICE_ECO)/flow/reports/asap7/otm_slice/eco/eco.rpt

# Written as the frozen views are.
$(SLICE_ECO_VIEWS)/otm_slice.lef: $(SLICE_ECO_RESULTS)/6_final.odb $(FLOW_DIR)/views.tcl
	$(call write_views,$(ORFS_SLICE_ECO),$(SLICE_ECO_VIEWS),otm_slice,$(SLICE_SDC),$(SLICE_ECO_RESULTS))

eco-slice: $(SLICE_ECO_VIEWS)/otm_slice.lef

# TOP
# The top's database holds the slice's frozen abstract, so the rule stops
# unless the ECO wrote the same abstract. The ECO's Liberty and GDS are read.
$(TOP_ECO_RESULTS)/6_final.odb: $(SLICE_ECO_VIEWS)/otm_slice.lef $(ECO_SCRIPTS) $(FLOW_DIR)/otm_top/config.mk
	test -f $(TOP_RESULTS)/6_final.odb
	cmp $(SLICE_VIEWS)/otm_slice.lef $(SLICE_ECO_VIEWS)/otm_slice.lef
	$(ORFS_TOP_ECO) RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=eco run
	$(ORFS_TOP_ECO) do-gds
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO)/final.def
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO)/final.gds
	cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_ECO)/final.v
	cat $(TOP_ECO)/flow/reports/asap7/otm_top/eco/eco.rpt

eco-top: $(TOP_ECO_RESULTS)/6_final.odb

$(TOP_ECO_VIEWS)/otm_top.lef: $(TOP_ECO_RESULTS)/6_final.odb $(FLOW_DIR)/views.tcl
	$(call write_views,$(ORFS_TOP_ECO),$(TOP_ECO_VIEWS),otm_top,$(TOP_SDC),$(TOP_ECO_RESULTS))

# CHECK
ECO_CHECK = python3 $(OTM_ROOT)/scripts/eco_check.py --banned $(ECO_KIT)/banned_cells.tsv
SLICE_ECO_CHECK = $(ECO_CHECK) --frozen $(OTM_ROOT)/build/otm_slice/final.def --macro fakeram_256x128
TOP_ECO_CHECK = $(ECO_CHECK) --frozen $(OTM_ROOT)/build/otm_top/final.def --macro fakeregfile_128x64 --macro otm_slice

eco-check:
	status=0; \
	$(SLICE_ECO_CHECK) --eco $(SLICE_ECO)/final.def || status=1; \
	$(TOP_ECO_CHECK) --eco $(TOP_ECO)/final.def || status=1; \
	exit $$status

# Each case is a layout that the check must refuse, with the reason it must give:
# the frozen slice (banned cells), and the ECO's slice with one bank or one pin moved.
ECO_SELFTEST := $(SLICE_ECO)/selftest

define eco_must_fail
if ! $(SLICE_ECO_CHECK) --eco $(ECO_SELFTEST)/$(1).def > $(ECO_SELFTEST)/$(1).log 2>&1 && \
  grep "^ECO CHECK FAIL $(2)" $(ECO_SELFTEST)/$(1).log; then \
  echo "SELFTEST PASS $(1)"; else echo "SELFTEST FAIL $(1)"; touch $(ECO_SELFTEST)/failed; fi
endef

eco-check-selftest:
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	ln -s $(OTM_ROOT)/build/otm_slice/final.def $(ECO_SELFTEST)/frozen.def
	$(call eco_must_fail,frozen,banned)
	awk '!moved && / fakeram_256x128 \+ / {sub(/\( [0-9]+ /, "( 9720 "); moved = 1} {print}' \
	  $(SLICE_ECO)/final.def > $(ECO_SELFTEST)/macro_moved.def
	! cmp -s $(SLICE_ECO)/final.def $(ECO_SELFTEST)/macro_moved.def
	$(call eco_must_fail,macro_moved,macro)
	awk '/^PINS/ {pins = 1} pins && !moved && /\+ PLACED \(/ {sub(/\( [0-9-]+ /, "( 0 "); moved = 1} {print}' \
	  $(SLICE_ECO)/final.def > $(ECO_SELFTEST)/pin_moved.def
	! cmp -s $(SLICE_ECO)/final.def $(ECO_SELFTEST)/pin_moved.def
	$(call eco_must_fail,pin_moved,pin)
	test ! -e $(ECO_SELFTEST)/failed

# PICTURES
# Each ECO layout with the instances that the ECO added (red) or gave another
# master (orange) marked over its frozen cells.
ECO_PICTURE = python3 $(OTM_ROOT)/scripts/eco_picture.py

pictures-eco: $(SLICE_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.odb
	mkdir -p $(PICTURES)
	$(ECO_PICTURE) --frozen $(OTM_ROOT)/build/otm_slice/final.def --eco $(SLICE_ECO)/final.def \
	  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --width 900 --png $(PICTURES)/otm_slice_eco_changes.png
	$(ECO_PICTURE) --frozen $(OTM_ROOT)/build/otm_top/final.def --eco $(TOP_ECO)/final.def \
	  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --macro-lef $(SLICE_ECO_VIEWS)/otm_slice.lef \
	  --width 2400 --png $(PICTURES)/otm_top_eco_changes.png

# PROJECT CHECKS ON THE ECO LEVELS
# The targets check, scan shift and flat timing, run on the ECO layouts as on
# the frozen ones, each in a folder of its own. Flat timing reads the updated
# kit's Liberty and the parasitics and netlists of the ECO configurations'
# sign-off runs, so it runs after them. The slice's abstract is the frozen one,
# which the ECO keeps unchanged.
ECO_SIGNOFF := $(OTM_ROOT)/build/signoff

eco-project-checks:
	$(MAKE) --no-print-directory -j1 check-targets SLICE_FINAL_DEF=$(SLICE_ECO)/final.def TOP_FINAL_DEF=$(TOP_ECO)/final.def \
	  TARGETS_WORK=$(OTM_ROOT)/build/targets_eco
	$(MAKE) --no-print-directory -j1 scan-shift-slice scan-shift-top SCAN_BUILD=$(OTM_ROOT)/build/scan_eco \
	  SCAN_SLICE_NETLIST=$(SLICE_ECO)/final.v SCAN_TOP_NETLIST=$(TOP_ECO)/final.v
	$(MAKE) --no-print-directory -j2 flat-timing TARGETS_PLATFORM=$(ECO_KIT) FLAT_WORK=$(OTM_ROOT)/build/flat_timing_eco \
	  FLAT_SLICE_NETLIST=$(ECO_SIGNOFF)/otm_slice_eco/layout/final.v FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/otm_top_eco/layout/final.v \
	  FLAT_SLICE_SPEF='$(ECO_SIGNOFF)/otm_slice_eco/parasitics/$$(flat_corner).spef' \
	  FLAT_TOP_SPEF='$(ECO_SIGNOFF)/otm_top_eco/parasitics/$$(flat_corner).spef'
