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

.PHONY: floorplan-top16 place-top16 cts-top16 grt-top16 route-top16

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

# The sign-off drop check extracts routed wires, so the trial is also routed
# in detail, without GDS.
$(TOP16_RESULTS)/6_final.odb: $(TOP16_RESULTS)/5_1_grt.odb
	$(ORFS_TOP16) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	cp $(TOP16_RESULTS)/6_final.def $(TOP16_OUT)/final.def
	cp $(TOP16_RESULTS)/6_final.v $(TOP16_OUT)/final.v

floorplan-top16: $(TOP16_RESULTS)/2_floorplan.odb

place-top16: $(TOP16_RESULTS)/3_place.odb

cts-top16: $(TOP16_RESULTS)/4_cts.odb

grt-top16: $(TOP16_RESULTS)/5_1_grt.odb

route-top16: $(TOP16_RESULTS)/6_final.odb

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
# update, placed and globally routed.
.PHONY: loops-top16

loops-top16: $(TOP16_RESULTS)/5_1_grt.odb $(FLOW_DIR)/report_loops.tcl
	$(ORFS_TOP16) RUN_SCRIPT=$(FLOW_DIR)/report_loops.tcl RUN_LOG_NAME_STEM=loops_place \
	  LOOP_ODB=3_place.odb LOOP_SDC=3_place.sdc LOOP_STAGE=place run
	$(ORFS_TOP16) RUN_SCRIPT=$(FLOW_DIR)/report_loops.tcl RUN_LOG_NAME_STEM=loops_grt \
	  LOOP_ODB=5_1_grt.odb LOOP_SDC=5_1_grt.sdc LOOP_STAGE=grt run
	cat $(TOP16_WORK)/reports/asap7/otm_top16/base/class_loops_place.rpt $(TOP16_WORK)/reports/asap7/otm_top16/base/class_loops_grt.rpt

.PHONY: pictures-top16-routed

pictures-top16-routed: $(TOP16_RESULTS)/6_final.odb
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(SLICE_ECO_VIEWS)/otm_slice.lef" \
	  PICTURE_DEF=$(TOP16_OUT)/final.def PICTURE_FILE=$(PICTURES)/$(TOP16_PICTURE)_routed.png PICTURE_WIDTH=1800 \
	  $(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/picture.tcl
