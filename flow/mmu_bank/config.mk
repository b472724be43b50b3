export DESIGN_NAME = mmu_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common/asap7.mk
export BLOCK_DIR = $(PROJECT_DIR)/flow/mmu_bank

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# synthesis
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SCAN_CHAINS = 4

# floorplan: the outline of the top's bank slot
export DIE_AREA = 0 0 160 99
export CORE_AREA = 0.54 0.54 159.46 98.46
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# placement
export PLACE_DENSITY = 0.60

# clock tree
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
