# hand-off views of every level for chip integration: make handoff, into $(BUILD)/handoff/LEVEL
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
MMU_BANK_VIEWS ?= $(BUILD)/flow/mmu_bank/views
MMU_WALKER_VIEWS ?= $(BUILD)/flow/mmu_walker/views

# the output and sign-off's parasitics can be moved to a work folder of one's own
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_THREADS ?= 2
HANDOFF_PARTITIONS = mmu_bank mmu_walker
HANDOFF_LEVELS = mmu $(HANDOFF_PARTITIONS)
HANDOFF_CORNERS = ss tt ff
HANDOFF_MODES = func shift
HANDOFF_SRAM_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sources. The partitions' views are those the top was closed with, copied and never rebuilt, and
# the parasitics are sign-off's extraction.
handoff_views_mmu_bank = $(MMU_BANK_VIEWS)
handoff_views_mmu_walker = $(MMU_WALKER_VIEWS)
handoff_results = $(BUILD)/flow/$(1)/results
handoff_spef = $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(subst s,S,$(subst t,T,$(subst f,F,$(2)))).spef
handoff_odb = $(call handoff_results,$(1))/6_final.odb
handoff_libs_mmu_bank = $(HANDOFF_SRAM_LIB)/fakeram_256x128.lib
handoff_libs_mmu_walker = $(HANDOFF_SRAM_LIB)/fakeram7_64x256.lib
handoff_libs_mmu = $(MMU_BANK_VIEWS)/mmu_bank_$(1).lib $(MMU_WALKER_VIEWS)/mmu_walker_$(1).lib

# the files of one level
handoff_names = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/,$(call handoff_names,$(level)))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_lib,$(corner),shift))

# openroad sessions through the flow's own make, with its work and logs kept in the hand-off folder
handoff_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(abspath $(HANDOFF_WORK)/$(1)) RESULTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)) \
	REPORTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)) OBJECTS_DIR=$(abspath $(HANDOFF_WORK)/$(1)) \
	LOG_DIR=$(abspath $(HANDOFF_LOGS)) NUM_CORES=$(HANDOFF_THREADS)
handoff_run = rm -f $(HANDOFF_OUTPUTS) && $(call handoff_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/$(2) \
	RUN_LOG_NAME_STEM=$(3) $(HANDOFF_ENV) > /dev/null || { rm -f $(HANDOFF_OUTPUTS); tail -n 20 $(HANDOFF_LOGS)/$(3).log; exit 1; }

# Each rule also records its file and inputs in HANDOFF_NEEDS, as file:input pairs, so that make
# handoff can name every input that is missing.
define handoff_copy
HANDOFF_NEEDS += $(1):$(2)
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# constraints of one mode, resolved on the final layout, so that no budget table or helper is needed
define handoff_sdc
HANDOFF_NEEDS += $(foreach input,$(call handoff_odb,$(1)) $(call handoff_spef,$(1),ss) $(call handoff_libs_$(1),ss),$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc:$(input))
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: HANDOFF_OUTPUTS = $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: HANDOFF_ENV = HANDOFF_MODE=$(2) HANDOFF_ODB=$(abspath $(call handoff_odb,$(1))) \
	HANDOFF_SPEF=$(abspath $(call handoff_spef,$(1),ss)) HANDOFF_LIBS="$(abspath $(call handoff_libs_$(1),ss))" \
	HANDOFF_SDC=$(CURDIR)/constraints/$(1).sdc HANDOFF_OUT=$(abspath $(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc)
$(HANDOFF_DIR)/$(1)/$(1)_$(2).sdc: $(call handoff_odb,$(1)) $(call handoff_spef,$(1),ss) $(call handoff_libs_$(1),ss) \
		constraints/$(1).sdc $(wildcard constraints/$(1)_budgets.tcl) flow/common/handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(call handoff_run,$(1),handoff_sdc.tcl,$(1)_sdc_$(2))
endef

# the top's Liberty of one corner and mode (mmu_ss.lib, mmu_shift_ss.lib); the slow functional
# session writes the abstract as well
handoff_top_lib = $(HANDOFF_DIR)/mmu/mmu_$(if $(filter func,$(2)),,$(2)_)$(1).lib
define handoff_top_view
handoff_top_$(1)_$(2) = $(call handoff_top_lib,$(1),$(2)) $(if $(filter ss-func,$(1)-$(2)),$(HANDOFF_DIR)/mmu/mmu.lef)
HANDOFF_NEEDS += $$(foreach file,$$(handoff_top_$(1)_$(2)),$$(foreach input,$(call handoff_odb,mmu) $(call handoff_spef,mmu,$(1)) $(call handoff_libs_mmu,$(1)),$$(file):$$(input)))
$$(handoff_top_$(1)_$(2)): HANDOFF_OUTPUTS = $$(handoff_top_$(1)_$(2))
$$(handoff_top_$(1)_$(2)): HANDOFF_ENV = HANDOFF_DESIGN=mmu HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_ODB=$(abspath $(call handoff_odb,mmu)) \
	HANDOFF_SPEF=$(abspath $(call handoff_spef,mmu,$(1))) HANDOFF_LIBS="$(abspath $(call handoff_libs_mmu,$(1)))" \
	HANDOFF_SDC=$(CURDIR)/constraints/mmu.sdc HANDOFF_WORK=$(abspath $(HANDOFF_WORK)/mmu) \
	HANDOFF_LIB=$(abspath $(call handoff_top_lib,$(1),$(2))) $(if $(filter ss-func,$(1)-$(2)),HANDOFF_LEF=$(abspath $(HANDOFF_DIR)/mmu/mmu.lef))
$$(handoff_top_$(1)_$(2)) &: $(call handoff_odb,mmu) $(call handoff_spef,mmu,$(1)) $(call handoff_libs_mmu,$(1)) \
		constraints/mmu.sdc flow/common/handoff_views.tcl flow/common/view_arcs.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(call handoff_run,mmu,handoff_views.tcl,mmu_views_$(2)_$(1))
endef

# partitions: the views of the top's closure
$(foreach level,$(HANDOFF_PARTITIONS),\
  $(foreach file,$(level).gds $(level).lef $(level).v $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib),\
    $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(file),$(handoff_views_$(level))/$(file)))))

# top: the final layout and netlist, and its own views
$(eval $(call handoff_copy,$(HANDOFF_DIR)/mmu/mmu.gds,$(call handoff_results,mmu)/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_DIR)/mmu/mmu.v,$(call handoff_results,mmu)/6_final.v))
$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_top_view,$(corner),$(mode)))))

# every level: sign-off's parasitics and the constraints of each mode
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef,$(call handoff_spef,$(level),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# A file whose input is missing is removed rather than handed off stale, and the rest are made.
# The target fails when any file is missing at the end or any step failed.
.PHONY: handoff handoff-files
handoff-files: $(HANDOFF_BUILDABLE)
	@:

handoff:
	@status=0; skip=""; buildable=""; \
	for need in $(HANDOFF_NEEDS); do \
	  file=$${need%%:*}; input=$${need#*:}; \
	  if [ ! -s "$$input" ]; then echo "missing input $$input for $$file"; rm -f "$$file"; skip="$$skip $$file"; fi; \
	done; \
	for file in $(HANDOFF_FILES); do \
	  case " $$skip " in *" $$file "*) ;; *) buildable="$$buildable $$file";; esac; \
	done; \
	$(MAKE) --no-print-directory -j 1 -k handoff-files HANDOFF_BUILDABLE="$$buildable" || status=1; \
	echo "hand-off in $(HANDOFF_DIR):"; \
	missing=0; \
	for file in $(HANDOFF_FILES); do \
	  if [ -s "$$file" ]; then printf '  %-48s %12s bytes\n' "$${file#$(HANDOFF_DIR)/}" "$$(stat -c %s $$file)"; \
	  else printf '  %-48s MISSING\n' "$${file#$(HANDOFF_DIR)/}"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ] || [ $$status -ne 0 ]; then echo "FAIL handoff: $$missing of $(words $(HANDOFF_FILES)) files missing"; exit 1; fi; \
	echo "PASS handoff: $(words $(HANDOFF_FILES)) files"
