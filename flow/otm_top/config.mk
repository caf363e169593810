OTM_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_VIEWS ?= $(OTM_ROOT)/build/otm_slice/views

export PLATFORM = asap7
export DESIGN_NAME = otm_top
export DESIGN_NICKNAME = otm_top

# INPUTS
# The slice enters as a hardened block, by the abstract and the per-corner
# timing views written from its placed database.
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(SLICE_VIEWS)/otm_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(SLICE_VIEWS)/otm_slice_slow.lib

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(SLICE_VIEWS)/otm_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(SLICE_VIEWS)/otm_slice_fast.lib
# The typical corner serves only the top's own timing view for chip integration.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(SLICE_VIEWS)/otm_slice_typical.lib

# FLOORPLAN
# Width: four slices of 138.51 um, three channels of 10.962 um and margins of
# 0.864 um, 588.654 um. The slice pitch of 149.472 um is a multiple of 0.432 um,
# so every slice lands on the site grid and on the M5 tracks of its pins.
# Height: the slices (140.4 um) on a 2.16 um margin, a band of 48.6 um for the
# top's logic and register files, and 2.16 um above, 193.32 um. The band holds
# about 10,200 um2 (5,640 of cells, 570 of scan swap, 630 of hold buffers on
# the register file inputs and 3,370 of register files) in 28,530 um2, which
# leaves room for the buffers on wires that run the length of the band.
export DIE_AREA = 0 0 588.654 193.32
export CORE_AREA = 0.864 2.16 587.79 191.16
export MACRO_PLACEMENT_TCL = $(OTM_ROOT)/flow/macros_top.tcl
export POST_MACRO_PLACE_TCL = $(OTM_ROOT)/flow/regions_top.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(OTM_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(OTM_ROOT)/flow/pins_top.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PDN_TCL = $(OTM_ROOT)/flow/pdn_top.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
export SCAN_CHAINS = clk 4 mgmt_clk 1
export SCAN_BLOCK_MASTER = otm_slice
export SCAN_EN_FREE = 1

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(OTM_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(OTM_ROOT)/flow/check_place.tcl
export POST_DETAIL_PLACE_TCL = $(OTM_ROOT)/flow/repair_place.tcl
# Flat timing reads hold inside a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 10
# Hold repair after the tree stops 20 ps short of a setup miss. With no
# margin it put two hold buffers on deq_ready's path into the dequeue skid
# buffer, which then missed by 4.1 ps with routed wires.
export SETUP_SLACK_MARGIN = 20
export TNS_END_PERCENT = 100

# CLOCK TREE
# The slices' views carry their own insertion delay, which the tree builder
# balances against the band's registers and the register files.
export PRE_CTS_TCL = $(OTM_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(OTM_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_SOURCE = $(OTM_ROOT)/constraints/otm_top.sdc
export CTS_ARGS = -repair_clock_nets -max_skew 25 -max_sink_slew 50

# ROUTING AND FINISH
export POST_DETAIL_ROUTE_TCL = $(OTM_ROOT)/flow/route_repair.tcl
export PRE_FINAL_REPORT_TCL = $(OTM_ROOT)/flow/final_pre.tcl
export ADDITIONAL_GDS = $(SLICE_VIEWS)/otm_slice.gds
# The register files, and the slice banks that the slice layout names, are
# abstracts without a layout in the platform.
export GDS_ALLOW_EMPTY = fake.*
