# the project's own checks beside sign-off, on the final layout unless CHECKS_STAGE says otherwise:
# make checks-scan BLOCK=bank, checks-xprop, checks-slvt, checks-flat CORNER=SS, checks-floorplan, checks-selftest
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECKS_DIR = $(BUILD)/checks
CHECKS_STAGE ?= 6_final
CHECKS_LEVELS = mmu mmu_bank mmu_walker
CHECKS_ENV = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7

# a level's stage and database; CHECKS_STAGE_mmu_bank=4_cts and the like set one level apart
checks_stage = $(or $(CHECKS_STAGE_$(1)),$(CHECKS_STAGE))
checks_odb = $(BUILD)/flow/$(1)/results/$(call checks_stage,$(1)).odb

.PHONY: checks checks-scan checks-xprop checks-slvt checks-flat checks-floorplan checks-selftest

checks: checks-xprop checks-slvt checks-floorplan
	+$(MAKE) checks-scan BLOCK=bank
	+$(MAKE) checks-scan BLOCK=walker
	+$(MAKE) checks-scan BLOCK=mmu
	+$(MAKE) checks-flat CORNER=SS
	+$(MAKE) checks-flat CORNER=FF

# scan shift through every chain of a level; the top is simulated with its partitions
scan_design = $(if $(filter mmu top,$(BLOCK)),mmu,mmu_$(patsubst mmu_%,%,$(BLOCK)))
scan_inputs = $(call checks_odb,$(scan_design)) $(if $(filter mmu,$(scan_design)),$(call checks_odb,mmu_bank) $(call checks_odb,mmu_walker))
checks-scan:
	@test -n "$(BLOCK)" || { echo "FAIL scan: name a level, BLOCK=bank, walker or mmu"; exit 1; }
	$(CHECKS_ENV) python3 scripts/scan_shift.py --top $(scan_design) --design designs/$(scan_design).json \
	  --config signoff/$(scan_design).toml --work $(CHECKS_DIR)/scan/$(scan_design) $(scan_inputs)

# four-state reset of the top's rtl
checks-xprop:
	python3 scripts/xprop_reset.py --work $(CHECKS_DIR)/xprop

# SLVT share of each level, and of all with the bank counted four times
checks-slvt:
	LEVELS="mmu $(call checks_odb,mmu) 1 mmu_bank $(call checks_odb,mmu_bank) 4 mmu_walker $(call checks_odb,mmu_walker) 1" \
	  openroad -no_init -exit scripts/slvt_share.tcl

# Flat timing of one corner and mode. A final level is read as its netlist with sign-off's extracted
# parasitics; a level before routing gets its netlist and placement-estimated parasitics from its
# database, which makes its figures estimates.
CORNER ?= SS
MODE ?= func
FLAT_DIR = $(CHECKS_DIR)/flat
FLAT_VIEWS = $(FLAT_DIR)/views
FLAT_RC_mmu = flow/mmu/setup.tcl
FLAT_RC_mmu_bank = $(FLOW_HOME)/platforms/asap7/setRC.tcl
FLAT_RC_mmu_walker = $(FLOW_HOME)/platforms/asap7/setRC.tcl
FLAT_CLOCK_LAYER_mmu_bank = M5
FLAT_CLOCK_LAYER_mmu_walker = M5
flat_final = $(filter 6_final,$(call checks_stage,$(1)))
flat_netlist = $(if $(call flat_final,$(1)),$(BUILD)/flow/$(1)/results/6_final.v,$(FLAT_VIEWS)/$(1)_$(call checks_stage,$(1)).v)
flat_spef = $(if $(call flat_final,$(1)),$(BUILD)/signoff/$(1)/parasitics/$(CORNER).spef,$(FLAT_VIEWS)/$(1)_$(call checks_stage,$(1))_$(CORNER).spef)
flat_views = $(if $(call flat_final,$(1)),,$(CHECKS_ENV) ODB=$(call checks_odb,$(1)) VERILOG=$(call flat_netlist,$(1)) \
	SPEF=$(call flat_spef,$(1)) CORNER=$(CORNER) RC_FILE=$(FLAT_RC_$(1)) \
	$(if $(FLAT_CLOCK_LAYER_$(1)),CLOCK_LAYER=$(FLAT_CLOCK_LAYER_$(1))) \
	openroad -no_init -exit scripts/odb_views.tcl > $(FLAT_VIEWS)/$(1)_$(CORNER).log 2>&1 || \
	{ tail -3 $(FLAT_VIEWS)/$(1)_$(CORNER).log; exit 1; };)
checks-flat:
	mkdir -p $(FLAT_VIEWS)
	@$(foreach level,$(CHECKS_LEVELS),$(call flat_views,$(level))) true
	$(CHECKS_ENV) CORNER=$(CORNER) MODE=$(MODE) TOP=mmu REPORTS=$(FLAT_DIR)/$(MODE)_$(CORNER) SDC=constraints/mmu.sdc \
	  NETLISTS="$(foreach level,$(CHECKS_LEVELS),$(call flat_netlist,$(level)))" \
	  SPEFS="- $(call flat_spef,mmu) $(foreach bank,0 1 2 3,u_bank$(bank) $(call flat_spef,mmu_bank)) u_walker $(call flat_spef,mmu_walker)" \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(MODE)_$(CORNER).log 2>&1; \
	  status=$$?; grep -v "^Warning 198" $(FLAT_DIR)/$(MODE)_$(CORNER).log | grep -v "^OpenSTA\|^License\|^This\|^under\|^$$"; exit $$status

# partition placement, channels and pin sides of the top, and partition utilization
checks-floorplan:
	TOP_ODB=$(call checks_odb,mmu) PARTITIONS="mmu_bank $(call checks_odb,mmu_bank) mmu_walker $(call checks_odb,mmu_walker)" \
	  openroad -no_init -exit scripts/floorplan_check.tcl

# every check must fail on an input with a planted fault
SELFTEST_STAGE ?= 3_place
checks-selftest:
	$(CHECKS_ENV) python3 scripts/checks_selftest.py --work $(CHECKS_DIR)/selftest --top-odb $(BUILD)/flow/mmu/results/$(SELFTEST_STAGE).odb \
	  --partition-odbs $(BUILD)/flow/mmu_bank/results/$(SELFTEST_STAGE).odb $(BUILD)/flow/mmu_walker/results/$(SELFTEST_STAGE).odb
