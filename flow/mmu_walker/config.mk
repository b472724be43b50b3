export DESIGN_NAME = mmu_walker
include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
export BLOCK_DIR = $(PROJECT_DIR)/flow/mmu_walker

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SCAN_CHAINS = 6

# floorplan: the outline of the top's walker slot
export DIE_AREA = 0 0 84 148
export CORE_AREA = 0.54 0.54 83.46 147.46
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60

# clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
