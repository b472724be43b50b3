# settings shared by the hardened partitions, included by each config.mk

export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_DIR)/flow/common
export NUM_CORES ?= 4

# rtl, in the order of the design file
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(PROJECT_DIR)/designs/$(DESIGN_NAME).json))

# constraints: the flow times the merged mode
export SDC_FILE = $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export BLOCK_SDC = $(SDC_FILE)
export SDC_MODE = merged
export ABC_CLOCK_PERIOD_IN_PS = 1111

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# timing corners, macros' typical views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl

# clock tree and repair after it
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
