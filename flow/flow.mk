FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OTM_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= $(shell command -v openroad)
# Results repeat exactly only at a fixed thread count, and the signed-off
# layouts were made with eight.
FLOW_CORES ?= 8

SLICE_NETLIST ?= $(OTM_ROOT)/build/otm_slice/synth.v
SLICE_SDC ?= $(OTM_ROOT)/constraints/otm_slice.sdc
TOP_NETLIST ?= $(OTM_ROOT)/build/otm_top/synth.v
TOP_SDC ?= $(OTM_ROOT)/constraints/otm_top.sdc

SLICE_WORK := $(OTM_ROOT)/build/otm_slice/flow
TOP_WORK := $(OTM_ROOT)/build/otm_top/flow
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/otm_slice/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/otm_top/base
SLICE_VIEWS := $(OTM_ROOT)/build/otm_slice/views
TOP_VIEWS := $(OTM_ROOT)/build/otm_top/views

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. SDF* and ICG* stay usable: the scan swap brings SDFH cells in and the
# resizer may size them. DFFHQx4 has no scan twin. The platform's *xp* pattern
# is written out by cell family so that the HB*xp67 delay cells stay usable for
# hold repair, where one takes the place of about three small buffers.
FLOW_DONT_USE := *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* N*xp*_ASAP7* X*xp*_ASAP7* INVxp*_ASAP7* \
  HAxp*_ASAP7* MAJIxp*_ASAP7* DFFHQx4_*

# -j1: the flow's steps named on one command line run in order, also when
# make signoff runs its branches side by side.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' OTM_ROOT=$(OTM_ROOT)
ORFS_SLICE = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/otm_slice/config.mk WORK_HOME=$(SLICE_WORK) \
  CHECK_SDC_FILE=$(SLICE_SDC)
ORFS_TOP = $(ORFS) WORK_HOME=$(TOP_WORK) DESIGN_CONFIG=$(FLOW_DIR)/otm_top/config.mk \
  CHECK_SDC_FILE=$(TOP_SDC) SLICE_VIEWS=$(SLICE_VIEWS)

SLICE_SCRIPTS := $(FLOW_DIR)/otm_slice/config.mk $(FLOW_DIR)/macros_slice.tcl $(FLOW_DIR)/pins_slice.tcl \
  $(FLOW_DIR)/pdn_slice.tcl $(FLOW_DIR)/rails_slice.tcl $(FLOW_DIR)/check_sdc.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/check_place.tcl
TOP_SCRIPTS := $(FLOW_DIR)/check_sdc.tcl $(FLOW_DIR)/otm_top/config.mk $(FLOW_DIR)/macros_top.tcl $(FLOW_DIR)/regions_top.tcl \
  $(FLOW_DIR)/pins_top.tcl $(FLOW_DIR)/pdn_top.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/check_place.tcl

.PHONY: floorplan-slice place-slice detail-place-slice cts-slice grt-slice route-slice views-slice views-top floorplan-top place-top \
  cts-top grt-top route-top \
  pictures band-usage check-floorplan check-floorplan-selftest place-gate-selftest

# SLICE
# A stage is redone only when its inputs change in content. The netlist and
# constraints are copied only when they differ, so an unchanged synthesis leaves
# the layout stages alone.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_SDC)
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc $(SLICE_SCRIPTS)
	$(ORFS_SLICE) do-1_synth do-floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb
	$(ORFS_SLICE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(SLICE_RESULTS)/3_3_place_gp.def $(OTM_ROOT)/build/otm_slice/placed.def
	cp $(SLICE_RESULTS)/3_3_place_gp.v $(OTM_ROOT)/build/otm_slice/placed.v

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb $(FLOW_DIR)/repair_place.tcl $(FLOW_DIR)/report_place.tcl
	$(ORFS_SLICE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_SLICE) RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_6_report run
	cp $(SLICE_RESULTS)/3_place.def $(OTM_ROOT)/build/otm_slice/detail_placed.def

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(FLOW_DIR)/cts_pre.tcl $(FLOW_DIR)/cts_post.tcl $(SLICE_SDC)
	$(ORFS_SLICE) do-cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(ORFS_SLICE) do-5_1_grt

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(ORFS_SLICE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(ORFS_SLICE) do-gds
	cp $(SLICE_RESULTS)/6_final.def $(OTM_ROOT)/build/otm_slice/final.def
	cp $(SLICE_RESULTS)/6_final.gds $(OTM_ROOT)/build/otm_slice/final.gds
	cp $(SLICE_RESULTS)/6_final.v $(OTM_ROOT)/build/otm_slice/final.v

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

# CI stops here, after the placement gate.
place-slice: $(SLICE_RESULTS)/3_3_place_gp.odb

detail-place-slice: $(SLICE_RESULTS)/3_place.odb

cts-slice: $(SLICE_RESULTS)/4_cts.odb

grt-slice: $(SLICE_RESULTS)/5_1_grt.odb

route-slice: $(SLICE_RESULTS)/6_final.odb

# VIEWS
# write_views FLOW, FOLDER, DESIGN, SDC, RESULTS: the timing views, SPEF and
# abstract of a routed level, one session a corner, from its SDC without
# set_driving_cell, so that each timing view keeps its own clock-to-output and
# no driver cell is counted in; then its GDS and routed netlist.
define write_views
	mkdir -p $(2)
	grep -v set_driving_cell $(4) > $(2)/$(3)_views.sdc
	for corner in slow typical fast; do \
	  $(1) CORNERS=$$corner VIEW_DIR=$(2) VIEW_SDC=$(2)/$(3)_views.sdc \
	    RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$$corner run || exit 1; \
	done
	cp $(5)/6_final.gds $(2)/$(3).gds
	cp $(5)/6_final.v $(2)/$(3).v
endef

# SLICE VIEWS
$(SLICE_VIEWS)/otm_slice.lef: $(SLICE_RESULTS)/6_final.odb $(FLOW_DIR)/views.tcl
	$(call write_views,$(ORFS_SLICE),$(SLICE_VIEWS),otm_slice,$(SLICE_SDC),$(SLICE_RESULTS))

views-slice: $(SLICE_VIEWS)/otm_slice.lef

# TOP
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_SCRIPTS) \
    $(SLICE_VIEWS)/otm_slice.lef
	$(ORFS_TOP) do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(FLOW_DIR)/repair_place.tcl $(FLOW_DIR)/report_place.tcl
	$(ORFS_TOP) do-place
	$(ORFS_TOP) RUN_SCRIPT=$(FLOW_DIR)/report_place.tcl RUN_LOG_NAME_STEM=3_6_report run
	cp $(TOP_RESULTS)/3_3_place_gp.v $(OTM_ROOT)/build/otm_top/placed_gp.v
	cp $(TOP_RESULTS)/3_place.def $(OTM_ROOT)/build/otm_top/placed.def

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(FLOW_DIR)/cts_pre.tcl $(FLOW_DIR)/cts_post.tcl $(TOP_SDC)
	$(ORFS_TOP) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb
	$(ORFS_TOP) do-5_1_grt

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(ORFS_TOP) do-gds
	cp $(TOP_RESULTS)/6_final.def $(OTM_ROOT)/build/otm_top/final.def
	cp $(TOP_RESULTS)/6_final.gds $(OTM_ROOT)/build/otm_top/final.gds
	cp $(TOP_RESULTS)/6_final.v $(OTM_ROOT)/build/otm_top/final.v

# TOP VIEWS
# Written as the slice's are, for chip integration; nothing in the flow reads them.
$(TOP_VIEWS)/otm_top.lef: $(TOP_RESULTS)/6_final.odb $(FLOW_DIR)/views.tcl
	$(call write_views,$(ORFS_TOP),$(TOP_VIEWS),otm_top,$(TOP_SDC),$(TOP_RESULTS))

views-top: $(TOP_VIEWS)/otm_top.lef

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

place-top: $(TOP_RESULTS)/3_place.odb

cts-top: $(TOP_RESULTS)/4_cts.odb

grt-top: $(TOP_RESULTS)/5_1_grt.odb

route-top: $(TOP_RESULTS)/6_final.odb

# FLOORPLAN CHECK
CHECK_FLOORPLAN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(OPENROAD_EXE) -exit -no_init -no_splash $(OTM_ROOT)/scripts/check_floorplan.tcl
SLICE_CHECK = CHECK_LEVEL=otm_slice CHECK_CONFIG=$(FLOW_DIR)/otm_slice/config.mk \
  CHECK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef"
TOP_CHECK = CHECK_LEVEL=otm_top CHECK_CONFIG=$(FLOW_DIR)/otm_top/config.mk \
  CHECK_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/otm_slice.lef"

check-floorplan: $(SLICE_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.odb
	$(SLICE_CHECK) CHECK_DEF=$(SLICE_RESULTS)/3_place.def $(CHECK_FLOORPLAN)
	$(TOP_CHECK) CHECK_DEF=$(TOP_RESULTS)/3_place.def $(CHECK_FLOORPLAN)

# The first slice pin is moved to the west edge, which the check must refuse.
check-floorplan-selftest: $(SLICE_RESULTS)/3_place.odb
	awk '/^PINS/ {pins = 1} pins && !moved && /PLACED/ {sub(/PLACED \( [0-9-]+ [0-9-]+ \) [A-Z]+/, "PLACED ( 0 60000 ) E"); moved = 1} {print}' \
	  $(SLICE_RESULTS)/3_place.def > $(OTM_ROOT)/build/otm_slice/bad_pin.def
	! $(SLICE_CHECK) CHECK_DEF=$(OTM_ROOT)/build/otm_slice/bad_pin.def $(CHECK_FLOORPLAN) \
	  > $(OTM_ROOT)/build/otm_slice/bad_pin.log 2>&1
	grep "CHECK FAIL pin" $(OTM_ROOT)/build/otm_slice/bad_pin.log

# PICTURES
# The router's databases are not readable by OpenROAD itself, so the pictures
# are drawn from the routed DEF files, at a width that keeps each file small.
PICTURE_EXE ?= openroad
PICTURES := $(OTM_ROOT)/build/pictures

pictures: $(SLICE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb
	mkdir -p $(PICTURES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef" \
	  PICTURE_DEF=$(SLICE_RESULTS)/6_final.def PICTURE_FILE=$(PICTURES)/otm_slice_routed.png PICTURE_WIDTH=900 \
	  $(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/picture.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  PICTURE_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/otm_slice.lef" \
	  PICTURE_DEF=$(TOP_RESULTS)/6_final.def PICTURE_FILE=$(PICTURES)/otm_top_routed.png PICTURE_WIDTH=2400 \
	  $(PICTURE_EXE) -exit -no_init $(FLOW_DIR)/picture.tcl

# PLACEMENT GATE SELF-TEST
# The slice is placed again with one constraint that names a port the slice
# does not have. The gate must stop the flow on it.
GATE_WORK := $(OTM_ROOT)/build/otm_slice/gate_selftest
GATE_RESULTS := $(GATE_WORK)/results/asap7/otm_slice/base

place-gate-selftest: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	rm -rf $(GATE_WORK)
	mkdir -p $(GATE_RESULTS)
	cp $(SLICE_RESULTS)/1_2_yosys.v $(GATE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(GATE_WORK)/bad.sdc
	echo 'set_input_delay 0 -clock clk [get_ports enq_missing]' >> $(GATE_WORK)/bad.sdc
	cp $(GATE_WORK)/bad.sdc $(GATE_RESULTS)/1_2_yosys.sdc
	! $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/otm_slice/config.mk WORK_HOME=$(GATE_WORK) CHECK_SDC_FILE=$(GATE_WORK)/bad.sdc \
	  do-1_synth do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp > $(GATE_WORK)/run.log 2>&1
	grep "CHECK FAIL sdc" $(GATE_WORK)/run.log

# BAND USAGE
# Global-route usage per layer in the top's band, from the route guides.
# band_usage RESULTS, PLACED DEF, PICTURE, BAND TOP, DIE HEIGHT: the band runs
# from the slices' top edge (142.56 um) to the core's.
define band_usage
	mkdir -p $(PICTURES)
	python3 $(OTM_ROOT)/scripts/band_usage.py $(1)/route.guide --def $(2) \
	  --macro-lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --band 142.56 $(4) --die 588.654 $(5) \
	  --columns 30 --png $(PICTURES)/$(3)
endef

band-usage: $(TOP_RESULTS)/5_1_grt.odb
	$(call band_usage,$(TOP_RESULTS),$(OTM_ROOT)/build/otm_top/placed.def,otm_top_band_usage.png,191.16,193.32)
