# The 16-class top has the 4-class top's floorplan, pins, grid, scan and
# clock tree, and differs in what follows.
include $(dir $(DESIGN_CONFIG))../otm_top/config.mk

export DESIGN_NAME = otm_top16
export DESIGN_NICKNAME = otm_top16

# FLOORPLAN
# The 4-class top's outline: four slices at a pitch of 149.472 um, and a band
# of 48.6 um above them.
export DIE_AREA = 0 0 588.654 193.32
export CORE_AREA = 0.864 2.16 587.79 191.16
