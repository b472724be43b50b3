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

# clock tree: a trunk from the clock pin to one tap for each region of
# flops (flow/mmu_walker/clock.tcl), a tree below each tap in clusters of at
# most 20 flops within 20 um, and 280 ps from the clock pin to the flops at
# SS; the bank's extracted tree came out 5 ps faster than its placement
# estimate, so the root delay aims 5 ps higher; each SRAM has its own buffer
# on a net two levels above the leaf nets, so it is clocked one buffer stage
# before the flops, which gives its inputs hold margin
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 20 -sink_clustering_max_diameter 20
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl
export CLOCK_INSERTION_PS = 285
export CLOCK_DELAY_CELLS = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export MACRO_CLOCK_LEVEL = 3
export MACRO_CLOCK_BUFFER = BUFx12_ASAP7_75t_L

# repair: the slow corner is repaired for slew with 10% to spare, since the
# FF library's heavier input pins raise the slew of a long net there
export SLEW_MARGIN = 10

# setup margin: the engines' context select from l2_rsp_id carries the
# clock's derate over the whole tree on top of its 650 ps budget, and came
# out at +6 ps after the tree, so repair keeps 25 ps there, and hold repair
# puts no buffer where that margin would be lost
export SETUP_SLACK_MARGIN = 25

# hold margin: extraction takes 5 to 7 ps from the global route's hold
# slack, and the top times a partition's hold paths 4 to 6 ps worse than
# the partition alone
export HOLD_SLACK_MARGIN = 14
