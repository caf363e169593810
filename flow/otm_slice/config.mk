OTM_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = otm_slice
export DESIGN_NICKNAME = otm_slice

# INPUTS
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
# The typical corner serves only the timing view that the top reads at TT.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# FLOORPLAN
# The outline follows from the first routed slice, whose cells, taps, hold
# buffers and banks took 10,013 um2 (57.6% of the first outline's core). At
# 54% the core needs 18,543 um2. It is 136.35 x 136.08 (2,525 sites by 504
# rows), 18,555 um2. The south margin of 2.16 um puts the banks' M4 pins on
# track and the rows on the site grid.
export DIE_AREA = 0 0 138.51 140.4
export CORE_AREA = 1.08 2.16 137.43 138.24
export MACRO_PLACEMENT_TCL = $(OTM_ROOT)/flow/macros_slice.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export POST_FLOORPLAN_TCL = $(OTM_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(OTM_ROOT)/flow/pins_slice.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PDN_TCL = $(OTM_ROOT)/flow/pdn_slice.tcl
export POST_PDN_TCL = $(OTM_ROOT)/flow/rails_slice.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# SCAN
export SCAN_CHAINS = clk 4
export SCAN_EN_FREE = 1

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(OTM_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(OTM_ROOT)/flow/check_place.tcl
export POST_DETAIL_PLACE_TCL = $(OTM_ROOT)/flow/repair_place.tcl
# Flat timing reads hold inside a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# CLOCK TREE
# Timing is repaired after the tree in the POST hook, once the port delays have
# been read again against the tree's mean arrival.
export PRE_CTS_TCL = $(OTM_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(OTM_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_SOURCE = $(OTM_ROOT)/constraints/otm_slice.sdc
export CTS_ARGS = -repair_clock_nets -max_skew 25 -max_sink_slew 50

# ROUTING AND FINISH
# The banks are abstracts without a layout in the platform.
export GDS_ALLOW_EMPTY = fakeram.*
