$(if $(SLICE_ECO_VIEWS),,$(error flow/top16.mk needs flow/eco.mk to be included first))

# THE 16-CLASS TOP
# Built on the updated kit from synthesis on: its Liberty with the banned
# cells barred, and the router RC and extraction rules of make kit. The slice
# enters by the views of its kit-update ECO, as signed off. Four threads, so
# that it runs beside the released levels.
TOP16_CORES ?= 4
TOP16_OUT := $(OTM_ROOT)/build/otm_top16
TOP16_WORK := $(TOP16_OUT)/flow
TOP16_RESULTS := $(TOP16_WORK)/results/asap7/otm_top16/base
TOP16_SCRIPTS := $(TOP_SCRIPTS) $(FLOW_DIR)/otm_top16/config.mk

ORFS_TOP16 = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(TOP16_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE) $(shell cat $(ECO_KIT)/banned_cells.txt)' OTM_ROOT=$(OTM_ROOT) \
  LIB_DIR=$(ECO_KIT)/lib/NLDM LAYER_PARASITICS_FILE=$(ECO_KIT)/setRC.tcl RCX_RULES=$(ECO_KIT)/rcx_patterns.rules \
  WORK_HOME=$(TOP16_WORK) DESIGN_CONFIG=$(FLOW_DIR)/otm_top16/config.mk \
  CHECK_SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_ECO_VIEWS)

.PHONY: floorplan-top16 place-top16 cts-top16 grt-top16 route-top16 views-top16

$(TOP16_RESULTS)/1_2_yosys.v: $(TOP16_NETLIST)
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

$(TOP16_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

$(TOP16_RESULTS)/2_floorplan.odb: $(TOP16_RESULTS)/1_2_yosys.v $(TOP16_RESULTS)/1_2_yosys.sdc $(TOP16_SCRIPTS) \
    $(SLICE_ECO_VIEWS)/otm_slice.lef $(ECO_KIT)/summary.txt
	$(ORFS_TOP16) do-1_synth do-floorplan

$(TOP16_RESULTS)/3_place.odb: $(TOP16_RESULTS)/2_floorplan.odb $(FLOW_DIR)/repair_place.tcl $(FLOW_DIR)/report_place.tcl
	$(ORFS_TOP16) do-place
	$(ORFS_TOP16) RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_6_report run
	cp $(TOP16_RESULTS)/3_3_place_gp.v $(TOP16_OUT)/placed_gp.v
	cp $(TOP16_RESULTS)/3_place.def $(TOP16_OUT)/placed.def

$(TOP16_RESULTS)/4_cts.odb: $(TOP16_RESULTS)/3_place.odb $(FLOW_DIR)/cts_pre.tcl $(FLOW_DIR)/cts_post.tcl $(TOP_SDC)
	$(ORFS_TOP16) do-cts

# The globally routed layout is written as DEF for the sign-off drop check,
# which reads the grid and the placed cells.
$(TOP16_RESULTS)/5_1_grt.odb: $(TOP16_RESULTS)/4_cts.odb $(FLOW_DIR)/grt_def.tcl
	$(ORFS_TOP16) do-5_1_grt
	$(ORFS_TOP16) RUN_SCRIPT=$(FLOW_DIR)/grt_def.tcl RUN_LOG_NAME_STEM=5_1_grt_def run
	cp $(TOP16_RESULTS)/5_1_grt.def $(TOP16_OUT)/grt.def

$(TOP16_RESULTS)/6_final.odb: $(TOP16_RESULTS)/5_1_grt.odb
	$(ORFS_TOP16) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(ORFS_TOP16) do-gds
	cp $(TOP16_RESULTS)/6_final.def $(TOP16_OUT)/final.def
	cp $(TOP16_RESULTS)/6_final.gds $(TOP16_OUT)/final.gds
	cp $(TOP16_RESULTS)/6_final.v $(TOP16_OUT)/final.v

# VIEWS
TOP16_VIEWS := $(TOP16_OUT)/views

$(TOP16_VIEWS)/otm_top16.lef: $(TOP16_RESULTS)/6_final.odb $(FLOW_DIR)/views.tcl
	$(call write_views,$(ORFS_TOP16),$(TOP16_VIEWS),otm_top16,$(TOP_SDC),$(TOP16_RESULTS))

floorplan-top16: $(TOP16_RESULTS)/2_floorplan.odb

place-top16: $(TOP16_RESULTS)/3_place.odb

cts-top16: $(TOP16_RESULTS)/4_cts.odb

grt-top16: $(TOP16_RESULTS)/5_1_grt.odb

route-top16: $(TOP16_RESULTS)/6_final.odb

views-top16: $(TOP16_VIEWS)/otm_top16.lef

# BAND USAGE AND PICTURE
# The band's top edge and the die's height follow the outline in the level's
# configuration.
TOP16_DIE_HEIGHT = $(shell awk '$$1 == "export" && $$2 == "DIE_AREA" {print $$7}' $(FLOW_DIR)/otm_top16/config.mk)
TOP16_CORE_TOP = $(shell awk '$$1 == "export" && $$2 == "CORE_AREA" {print $$7}' $(FLOW_DIR)/otm_top16/config.mk)

.PHONY: band-usage-top16 pictures-top16

TOP16_PICTURE ?= otm_top16

band-usage-top16: $(TOP16_RESULTS)/5_1_grt.odb
	test -n "$(TOP16_CORE_TOP)" && test -n "$(TOP16_DIE_HEIGHT)"
	$(call band_usage,$(TOP16_RESULTS),$(TOP16_OUT)/placed.def,$(TOP16_PICTURE)_band_usage.png,$(TOP16_CORE_TOP),$(TOP16_DIE_HEIGHT))

pictures-top16: $(TOP16_RESULTS)/3_place.odb
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(SLICE_ECO_VIEWS)/otm_slice.lef" \
	  PICTURE_DEF=$(TOP16_OUT)/placed.def PICTURE_FILE=$(PICTURES)/$(TOP16_PICTURE)_placed.png PICTURE_WIDTH=1200 \
	  $(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/picture.tcl
	python3 $(OTM_ROOT)/scripts/unit_picture.py --def $(TOP16_OUT)/placed.def \
	  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --macro-lef $(SLICE_ECO_VIEWS)/otm_slice.lef \
	  --unit u_class. --unit u_dispatch. --bumps $(OTM_ROOT)/signoff/otm_top16.bumps.toml --width 1800 \
	  --png $(PICTURES)/$(TOP16_PICTURE)_units.png

# BANNED CELLS
# No cell that the kit update bans may stand in the 16-class netlist. A copy
# with one LVT flop made SLVT, a banned cell, must fail.
BANNED_LIST = $(OTM_ROOT)/build/kit-cells/banned_cells.txt
check_banned = test -s $(BANNED_LIST) && test -s $(1) && \
  if grep -q -w -F -f $(BANNED_LIST) $(1); then \
    echo "BANNED CHECK FAIL $(1): $$(grep -o -w -F -f $(BANNED_LIST) $(1) | wc -l) instances, such as $$(grep -o -m1 -w -F -f $(BANNED_LIST) $(1))"; false; \
  else echo "BANNED CHECK PASS $(1): none of $$(wc -l < $(BANNED_LIST)) banned cells"; fi

.PHONY: check-banned-top16 check-banned-selftest

check-banned-top16: $(TOP16_NETLIST)
	@$(call check_banned,$(TOP16_NETLIST))

check-banned-selftest: $(TOP16_NETLIST)
	sed '0,/DFFHQNx1_ASAP7_75t_L /s//DFFHQNx1_ASAP7_75t_SL /' $(TOP16_NETLIST) > $(TOP16_OUT)/banned_selftest.v
	! cmp -s $(TOP16_NETLIST) $(TOP16_OUT)/banned_selftest.v
	@! { $(call check_banned,$(TOP16_OUT)/banned_selftest.v); }

# CLASS LOOPS
# Worst setup slack at SS of the visit path and the cycle-10 class finish-time
# update, placed, globally routed, and routed with the flow's extraction.
.PHONY: loops-top16

loops-top16: $(TOP16_RESULTS)/6_final.odb $(FLOW_DIR)/report_loops.tcl
	$(ORFS_TOP16) RUN_SCRIPT=$(FLOW_DIR)/report_loops.tcl RUN_LOG_NAME_STEM=loops_place \
	  LOOP_ODB=3_place.odb LOOP_SDC=3_place.sdc LOOP_STAGE=place run
	$(ORFS_TOP16) RUN_SCRIPT=$(FLOW_DIR)/report_loops.tcl RUN_LOG_NAME_STEM=loops_grt \
	  LOOP_ODB=5_1_grt.odb LOOP_SDC=5_1_grt.sdc LOOP_STAGE=grt run
	$(ORFS_TOP16) RUN_SCRIPT=$(FLOW_DIR)/report_loops.tcl RUN_LOG_NAME_STEM=loops_route \
	  LOOP_ODB=6_final.odb LOOP_SDC=6_final.sdc LOOP_SPEF=$(TOP16_RESULTS)/6_final.spef LOOP_STAGE=route run
	cd $(TOP16_WORK)/reports/asap7/otm_top16/base && cat class_loops_place.rpt class_loops_grt.rpt class_loops_route.rpt

.PHONY: pictures-top16-routed

pictures-top16-routed: $(TOP16_RESULTS)/6_final.odb
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(SLICE_ECO_VIEWS)/otm_slice.lef" \
	  PICTURE_DEF=$(TOP16_OUT)/final.def PICTURE_FILE=$(PICTURES)/$(TOP16_PICTURE)_routed.png PICTURE_WIDTH=1800 \
	  $(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/picture.tcl

# PROJECT CHECKS ON THE 16-CLASS TOP
# The checks of the released levels, on the 16-class top's own layout and
# netlists. Flat timing and the clock report read the sign-off run's
# parasitics, so they follow it. Every check has a self-test of its own here.
TOP16_SIGNOFF := $(OTM_ROOT)/build/signoff/otm_top16
SLICE_ECO_SIGNOFF := $(OTM_ROOT)/build/signoff/otm_slice_eco
TOP16_CHECKS := $(TOP16_OUT)/checks
TOP16_TARGETS = TARGET_LEVEL=otm_top16 \
  TARGET_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(SLICE_ECO_VIEWS)/otm_slice.lef"

.PHONY: top16-layout-checks top16-signoff-checks check-targets-top16 check-targets-top16-selftest \
  check-banned-final-top16 check-banned-final-selftest scan-shift-top16 scan-shift-top16-selftest \
  xcheck-top16 xcheck-top16-selftest flat-timing-top16 clock-report-top16 clock-report-top16-selftest

# TARGETS
check-targets-top16: $(TOP16_RESULTS)/6_final.odb
	mkdir -p $(TOP16_CHECKS)
	$(TOP16_TARGETS) TARGET_DEF=$(TOP16_OUT)/final.def $(CHECK_TARGETS) > $(TOP16_CHECKS)/targets.log 2>&1; \
	status=$$?; grep -h "^TARGET \|^CHECK ERROR \|^targets of \|^band \|^channel " $(TOP16_CHECKS)/targets.log; exit $$status

TOP16_SELFTEST := $(TOP16_CHECKS)/selftest

check-targets-top16-selftest: SELFTEST := $(TOP16_SELFTEST)
check-targets-top16-selftest: $(TOP16_RESULTS)/6_final.odb
	rm -rf $(TOP16_SELFTEST)
	mkdir -p $(TOP16_SELFTEST)

# every cell SLVT
	awk '/^COMPONENTS / {cells = 1} /^END COMPONENTS/ {cells = 0} cells {sub(/_ASAP7_75t_[RL] /, "_ASAP7_75t_SL ")} {print}' \
	  $(TOP16_OUT)/final.def > $(TOP16_SELFTEST)/slvt.def
	$(call target_must_fail,slvt,$(TOP16_TARGETS),$(TOP16_SELFTEST)/slvt.def,otm_top16_slvt)

# u_slice1 0.432 um east, channels of 11.394 and 10.530 um
	awk '$$2 == "u_slice1" && $$3 == "otm_slice" {$$7 = $$7 + 432} {print}' $(TOP16_OUT)/final.def > $(TOP16_SELFTEST)/moved.def
	$(call target_must_fail,moved,$(TOP16_TARGETS),$(TOP16_SELFTEST)/moved.def,otm_top16_channels)

# signal wire on M8
	awk '/^NETS / {nets = 1} /^END NETS/ {nets = 0} nets && !moved && / NEW M4 / {sub(/ NEW M4 /, " NEW M8 "); moved = 1} {print}' \
	  $(TOP16_OUT)/final.def > $(TOP16_SELFTEST)/m8.def
	$(call target_must_fail,m8,$(TOP16_TARGETS),$(TOP16_SELFTEST)/m8.def,otm_top16_layers)

# rows above 176.58 um removed, half the band left for its cells
	awk '/^ROW / && $$5 > 176580 {next} {print}' $(TOP16_OUT)/final.def > $(TOP16_SELFTEST)/short.def
	$(call target_must_fail,short,$(TOP16_TARGETS),$(TOP16_SELFTEST)/short.def,otm_top16_band)

	test ! -e $(TOP16_SELFTEST)/failed

# BANNED CELLS IN THE ROUTED NETLIST
# The self-test makes one LVT scan flop SLVT.
check-banned-final-top16: $(TOP16_RESULTS)/6_final.odb
	@$(call check_banned,$(TOP16_OUT)/final.v)

check-banned-final-selftest: $(TOP16_RESULTS)/6_final.odb
	mkdir -p $(TOP16_CHECKS)
	sed '0,/SDFHx1_ASAP7_75t_L /s//SDFHx1_ASAP7_75t_SL /' $(TOP16_OUT)/final.v > $(TOP16_CHECKS)/banned_final.v
	! cmp -s $(TOP16_OUT)/final.v $(TOP16_CHECKS)/banned_final.v
	@! { $(call check_banned,$(TOP16_CHECKS)/banned_final.v); }

# SCAN SHIFT
# The chains run through the band and the slices after their ECO. The
# self-test ties one flop's scan input in the band's chain 2.
scan-shift-top16: $(TOP16_RESULTS)/6_final.odb $(SCAN_BUILD)/cells.f
	test -f $(SLICE_ECO)/final.v
	$(call scan_run,top16,$(TOP16_OUT)/final.v,--block $(SLICE_ECO)/final.v,$(SLICE_ECO)/final.v)

scan-shift-top16-selftest: $(TOP16_RESULTS)/6_final.odb $(SCAN_BUILD)/cells.f
	rm -rf $(SCAN_BUILD)/top16-selftest && mkdir -p $(SCAN_BUILD)/top16-selftest
	$(SCAN_TRACE) trace $(TOP16_OUT)/final.v --top otm_top16 --block $(SLICE_ECO)/final.v --models $(SCAN_KIT_CELLS) $(SCAN_MACROS) \
	  --include $(SCAN_BUILD)/top16-selftest/chains.svh > $(SCAN_BUILD)/top16-selftest/intact.rpt
	cd $(SCAN_BUILD)/top16-selftest && \
	  $(SCAN_TRACE) break $(TOP16_OUT)/final.v --top otm_top16 --block $(SLICE_ECO)/final.v --models $(SCAN_KIT_CELLS) $(SCAN_MACROS) \
	    --mode tie --chain 2 --position 1000 --out tie.v && \
	  ! $(SCAN_TRACE) trace tie.v --top otm_top16 --block $(SLICE_ECO)/final.v --models $(SCAN_KIT_CELLS) $(SCAN_MACROS) > tie.rpt; \
	  grep -x "TRACE FAIL" tie.rpt
	cd $(SCAN_BUILD)/top16-selftest && \
	  ! $(SIM_FOURSTATE) $(SIM_FOURSTATE_NETLIST_ARGS) -f ../cells.f $(SCAN_MACROS) $(SLICE_ECO)/final.v tie.v $(SCAN_BENCH) \
	    -I . --top scan_shift_tb > tie.log 2>&1; \
	  grep "^SCAN chain 2:" tie.log; grep -q "^SCAN FAIL" tie.log

# FOUR-STATE RESET CHECK
xcheck-top16:
	mkdir -p $(TOP16_CHECKS)/xcheck
	cd $(TOP16_CHECKS)/xcheck && $(SIM_FOURSTATE) +define+OTM_TOP16 $(addprefix $(OTM_ROOT)/,$(XCHECK_FILES)) \
	  $(OTM_ROOT)/tests/xcheck/otm_xcheck_tb.sv --top otm_xcheck_tb --seed 1 > xcheck.log 2>&1; status=$$?; tail -3 xcheck.log; exit $$status

# The faulty top of the released check, under the derivative's name.
xcheck-top16-selftest:
	mkdir -p $(TOP16_CHECKS)/xcheck-bad
	sed 's/^module otm_top (/module otm_top16 (/' $(OTM_ROOT)/tests/xcheck/bad_top.sv > $(TOP16_CHECKS)/xcheck-bad/bad_top16.sv
	grep -q "^module otm_top16 (" $(TOP16_CHECKS)/xcheck-bad/bad_top16.sv
	cd $(TOP16_CHECKS)/xcheck-bad && ! $(SIM_FOURSTATE) +define+OTM_TOP16 bad_top16.sv $(OTM_ROOT)/tests/xcheck/otm_xcheck_tb.sv \
	  --top otm_xcheck_tb --seed 1 > xcheck.log 2>&1
	grep -q "XCHECK FAIL" $(TOP16_CHECKS)/xcheck-bad/xcheck.log

# FLAT TIMING
# The top with the four slices after their ECO, on the updated kit's Liberty,
# from the netlists and parasitics of both sign-off runs.
flat-timing-top16:
	$(MAKE) --no-print-directory -j2 flat-timing FLAT_DESIGN=otm_top16 TARGETS_PLATFORM=$(TOP16_KIT) \
	  FLAT_WORK=$(TOP16_CHECKS)/flat_timing \
	  FLAT_SLICE_NETLIST=$(SLICE_ECO_SIGNOFF)/layout/final.v FLAT_TOP_NETLIST=$(TOP16_SIGNOFF)/layout/final.v \
	  FLAT_SLICE_SPEF='$(SLICE_ECO_SIGNOFF)/parasitics/$$(flat_corner).spef' \
	  FLAT_TOP_SPEF='$(TOP16_SIGNOFF)/parasitics/$$(flat_corner).spef'

# CLOCK REPORT
CLOCK_TOP16 = CLOCK_LEVEL=otm_top16 CLOCK_DEF=$(TOP16_OUT)/final.def CLOCK_SDC=constraints/otm_top.sdc \
  CLOCK_LIB_DIR=$(TOP16_KIT)/lib/NLDM \
  CLOCK_LEFS="$(PLATFORM_ASAP7)/lef/fakeregfile_128x64.lef $(SLICE_ECO_VIEWS)/otm_slice.lef"

clock-report-top16:
	mkdir -p $(TOP16_CHECKS)/clock
	for corner in SS FF; do \
	  view=$$( [ $$corner = SS ] && echo slow || echo fast ); \
	  $(CLOCK_TOP16) CLOCK_CORNER=$$corner CLOCK_SPEF=$(TOP16_SIGNOFF)/parasitics/$$corner.spef \
	    CLOCK_LIBS="$(TOP16_KIT)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_ECO_VIEWS)/otm_slice_$$view.lib" \
	    $(CLOCK_REPORT) > $(TOP16_CHECKS)/clock/otm_top16_$$corner.log 2>&1 || { tail -3 $(TOP16_CHECKS)/clock/otm_top16_$$corner.log; exit 1; }; \
	done
	grep -h "^CLOCK\|^clk\|^mgmt_clk" $(TOP16_CHECKS)/clock/*.log

# With clk made a virtual clock no register is clocked, which the report must refuse.
clock-report-top16-selftest:
	mkdir -p $(TOP16_CHECKS)/clock
	sed 's/^create_clock -name clk -period 1250 \[get_ports clk\]$$/create_clock -name clk -period 1250/' \
	  constraints/otm_top.sdc > $(TOP16_CHECKS)/clock/no_clock.sdc
	! cmp -s constraints/otm_top.sdc $(TOP16_CHECKS)/clock/no_clock.sdc
	! $(CLOCK_TOP16) CLOCK_SDC=$(TOP16_CHECKS)/clock/no_clock.sdc CLOCK_CORNER=SS \
	  CLOCK_SPEF=$(TOP16_SIGNOFF)/parasitics/SS.spef \
	  CLOCK_LIBS="$(TOP16_KIT)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_ECO_VIEWS)/otm_slice_slow.lib" \
	  $(CLOCK_REPORT) > $(TOP16_CHECKS)/clock/selftest.log 2>&1
	grep "CLOCK FAIL" $(TOP16_CHECKS)/clock/selftest.log

# GROUPS
top16-layout-checks: $(TOP16_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory -j1 check-targets-top16 check-targets-top16-selftest check-banned-final-top16 \
	  check-banned-final-selftest scan-shift-top16 scan-shift-top16-selftest xcheck-top16 xcheck-top16-selftest

top16-signoff-checks:
	$(MAKE) --no-print-directory -j1 flat-timing-top16 clock-report-top16 clock-report-top16-selftest
