# The 16-class top has the 4-class top's floorplan, pins, grid, scan and
# clock tree, and differs in what follows.
include $(dir $(DESIGN_CONFIG))../otm_top/config.mk

export DESIGN_NAME = otm_top16
export DESIGN_NICKNAME = otm_top16

# FLOORPLAN
# The 4-class top's width and slice row, with the band grown by nine steps of
# 2.16 um to 68.04 um. At 48.6 um the band's global-route usage was 50 to 60%
# on M2 to M4 against 33 to 41% at 4 classes, and nine steps is the least
# growth that brings every layer to the 4-class figures. The steps keep the
# register files' pins on their tracks.
export DIE_AREA = 0 0 588.654 212.76
export CORE_AREA = 0.864 2.16 587.79 210.6

# ROUTING
# The trial judges global routing by the band's usage per layer and leaves the
# remaining overflow to the detailed router, as at 4 classes.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
