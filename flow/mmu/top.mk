FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

MMU_WORK := $(BUILD)/flow/mmu
MMU_RESULTS := $(MMU_WORK)/results

# partition abstracts, from the partitions' own flows
MMU_BANK_VIEWS ?= build/flow/mmu_bank/views
MMU_WALKER_VIEWS ?= build/flow/mmu_walker/views
MMU_VIEW_VARS = \
  MMU_BANK_LEF=$(MMU_BANK_VIEWS)/mmu_bank.lef \
  MMU_BANK_GDS=$(MMU_BANK_VIEWS)/mmu_bank.gds \
  MMU_WALKER_GDS=$(MMU_WALKER_VIEWS)/mmu_walker.gds \
  MMU_BANK_LIB_SLOW=$(MMU_BANK_VIEWS)/mmu_bank_ss.lib \
  MMU_BANK_LIB_FAST=$(MMU_BANK_VIEWS)/mmu_bank_ff.lib \
  MMU_WALKER_LEF=$(MMU_WALKER_VIEWS)/mmu_walker.lef \
  MMU_WALKER_LIB_SLOW=$(MMU_WALKER_VIEWS)/mmu_walker_ss.lib \
  MMU_WALKER_LIB_FAST=$(MMU_WALKER_VIEWS)/mmu_walker_ff.lib

# DFFHQx4 has no scan twin, so it is kept out beside the platform's own list
MMU_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# port lists of the partitions, for synthesis before their views exist
MMU_PORT_STUBS = $(MMU_WORK)/stubs/mmu_bank.sv $(MMU_WORK)/stubs/mmu_walker.sv
$(MMU_WORK)/stubs/%.sv: rtl/%.sv
	mkdir -p $(@D)
	sed -n '1,/^);/p' $< > $@
	echo endmodule >> $@

MMU_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/mmu/config.mk WORK_HOME=$(MMU_WORK) RESULTS_DIR=$(MMU_RESULTS) \
  LOG_DIR=$(MMU_WORK)/logs REPORTS_DIR=$(MMU_WORK)/reports OBJECTS_DIR=$(MMU_WORK)/objects NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(MMU_DONT_USE)' MMU_PORT_STUBS='$(MMU_PORT_STUBS)' $(MMU_VIEW_VARS)

.PHONY: top-eco top-eco-vt top-eco-vt-copy top-eco-clock-vt top-eco-clock-vt-copy top-eco-reroute top-eco-reroute-steps top-eco-take top-finish top-synth top-floorplan top-place top-cts top-grt top-route top-final top-early top-picture top-cells-picture top-routing-picture top-clean

# without the partitions' views, synthesis stops at the netlist, which the early checks take
top-synth: $(MMU_PORT_STUBS)
	$(MMU_ORFS) $(if $(wildcard $(MMU_BANK_VIEWS)/mmu_bank_ss.lib),synth,$(MMU_RESULTS)/1_2_yosys.v)

# The flow does not see its settings and hook scripts as inputs, so a newer one drops the stages
# it affects.
MMU_FLOORPLAN_TCL = flow/mmu/config.mk flow/mmu/plan.tcl flow/mmu/die.tcl flow/mmu/floorplan.tcl flow/mmu/pdn.tcl flow/mmu/setup.tcl flow/mmu/place.tcl \
  flow/mmu/resize.tcl flow/mmu/partitions.tcl
$(MMU_RESULTS)/floorplan.scripts: $(MMU_FLOORPLAN_TCL)
	mkdir -p $(MMU_RESULTS)
	rm -f $(MMU_RESULTS)/2_* $(MMU_RESULTS)/3_* $(MMU_RESULTS)/4_* $(MMU_RESULTS)/5_* $(MMU_RESULTS)/6_*
	touch $@
$(MMU_RESULTS)/cts.scripts: flow/mmu/clock.tcl flow/mmu/clock_regions.tcl flow/mmu/cts.tcl
	mkdir -p $(MMU_RESULTS)
	rm -f $(MMU_RESULTS)/4_* $(MMU_RESULTS)/5_* $(MMU_RESULTS)/6_*
	touch $@

top-floorplan: top-synth $(MMU_RESULTS)/floorplan.scripts
	$(MMU_ORFS) floorplan

top-place: top-floorplan
	$(MMU_ORFS) place

top-cts: top-place $(MMU_RESULTS)/cts.scripts
	$(MMU_ORFS) cts

$(MMU_RESULTS)/grt.scripts: flow/mmu/grt.tcl flow/mmu/grt_repair.tcl
	mkdir -p $(MMU_RESULTS)
	rm -f $(MMU_RESULTS)/5_* $(MMU_RESULTS)/6_*
	touch $@

# global route alone, to judge congestion and timing before detailed routing
top-grt: top-cts $(MMU_RESULTS)/grt.scripts
	$(MMU_ORFS) grt

top-route: top-cts $(MMU_RESULTS)/grt.scripts
	$(MMU_ORFS) route

# the final netlist is written again once nets named like instances are renamed
top-final: top-route
	$(MMU_ORFS) finish
	$(MMU_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mmu/rename_nets.tcl RUN_LOG_NAME_STEM=rename_nets

# the finishing steps alone, from the routed database as it stands; the flow's own finish target
# would start again from synthesis once a partition view is newer than the netlist
top-finish:
	$(MMU_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MMU_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mmu/rename_nets.tcl RUN_LOG_NAME_STEM=rename_nets

# early sign-off of the top on its placed database, else on its synthesized netlist
top-early: $(if $(wildcard $(MMU_RESULTS)/3_place.odb),,top-synth)
	@if [ -f $(MMU_RESULTS)/3_place.odb ]; then \
	  signoff run signoff/mmu.toml --early $(MMU_RESULTS)/3_place.odb; \
	else \
	  signoff run signoff/mmu.toml --early $(MMU_RESULTS)/1_2_yosys.v; \
	fi

# picture of the placed top
top-picture:
	MMU_PICTURE_ODB=$(MMU_RESULTS)/3_place.odb MMU_PICTURE_PNG=runs/mmu_3_place.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui flow/mmu/picture.tcl

# pictures of a saved stage under runs/ (generated; the generators are these two targets):
# the top's own cells coloured by unit over the partitions' outlines, and the routed layout
PICTURE_STAGE ?= 6_final
PICTURE_NAME ?= $(PICTURE_STAGE)
top-cells-picture:
	MMU_PICTURE_ODB=$(MMU_RESULTS)/$(PICTURE_STAGE).odb MMU_CELLS_CSV=$(MMU_WORK)/cells_$(PICTURE_STAGE).csv \
	  openroad -no_init -exit flow/mmu/cells_dump.tcl
	python3 scripts/cells_picture.py $(MMU_WORK)/cells_$(PICTURE_STAGE).csv runs/mmu_$(PICTURE_NAME)_cells.png
top-routing-picture:
	MMU_PICTURE_ODB=$(MMU_RESULTS)/$(PICTURE_STAGE).odb MMU_PICTURE_PNG=runs/mmu_$(PICTURE_NAME)_routing.png MMU_PICTURE_ROUTING=1 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui flow/mmu/picture.tcl

# The same ECO, its placement then routed by the flow's own global and detailed route steps and
# finished, in a work folder of its own that starts as a copy of the routed top's (make
# top-eco-reroute after a sign-off run of the routed top; sign it off with -D work=$(MMU_ECO_WORK))
MMU_ECO_WORK ?= $(BUILD)/flow/mmu_eco
MMU_ECO_SPEF ?= $(CURDIR)/$(BUILD)/signoff/mmu/parasitics
top-eco-reroute:
	rm -rf $(MMU_ECO_WORK)
	mkdir -p $(MMU_ECO_WORK)
	cp -a $(MMU_RESULTS) $(MMU_WORK)/objects $(MMU_ECO_WORK)/
	rm -f $(MMU_ECO_WORK)/results/5_* $(MMU_ECO_WORK)/results/6_*
	cp $(MMU_RESULTS)/6_1_fill.odb $(MMU_RESULTS)/6_1_fill.sdc $(MMU_ECO_WORK)/results/
	$(MAKE) --no-print-directory top-eco-reroute-steps MMU_WORK=$(MMU_ECO_WORK)

top-eco-reroute-steps:
	$(MMU_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mmu/eco.tcl RUN_LOG_NAME_STEM=eco ECO_REROUTE=1 \
	  ECO_SPEF_SLOW=$(MMU_ECO_SPEF)/SS.spef ECO_SPEF_FAST=$(MMU_ECO_SPEF)/FF.spef
	rm -f $(MMU_RESULTS)/6_1_fill.odb $(MMU_RESULTS)/6_1_fill.sdc
	$(MMU_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(MMU_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(MMU_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mmu/rename_nets.tcl RUN_LOG_NAME_STEM=rename_nets

# Threshold swaps on the routed top, for the last slew pins (flow/mmu/eco_vt.tcl), against a
# sign-off run's parasitics; the final report, GDS and netlist are then written again from the
# filled database (make top-eco-vt MMU_WORK=... MMU_ECO_SPEF=...)
top-eco-vt:
	$(MMU_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mmu/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt \
	  ECO_SPEF_SLOW=$(MMU_ECO_SPEF)/SS.spef ECO_SPEF_FAST=$(MMU_ECO_SPEF)/FF.spef
	rm -f $(MMU_RESULTS)/6_final.odb $(MMU_RESULTS)/6_final.sdc $(MMU_RESULTS)/6_final.gds $(MMU_RESULTS)/6_final.v
	$(MMU_ORFS) do-6_final.sdc do-6_report do-gds
	$(MMU_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mmu/rename_nets.tcl RUN_LOG_NAME_STEM=rename_nets

# the same swaps in a copy of the top's work folder, which top-eco-take then makes the top's, so
# that a swap run cut part way starts again from the database as it was
top-eco-vt-copy:
	rm -rf $(MMU_ECO_WORK)
	cp -a $(MMU_WORK) $(MMU_ECO_WORK)
	$(MAKE) --no-print-directory top-eco-vt MMU_WORK=$(MMU_ECO_WORK)

# Clock-leaf threshold swaps on the routed top (flow/mmu/eco_clock_vt.tcl) for the top's registers
# that flat timing at SS (make checks-flat CORNER=SS) finds later than ECO_CLOCK_LATEST ps, against
# a sign-off run's parasitics; the final report, GDS and netlist are then written again from the
# filled database (make top-eco-clock-vt MMU_WORK=... MMU_ECO_SPEF=...)
ECO_CLOCK_LATEST ?= 500
ECO_CLOCK_ARRIVALS ?= $(CURDIR)/$(BUILD)/checks/flat/func_SS/insertion.txt
top-eco-clock-vt:
	test -s $(ECO_CLOCK_ARRIVALS)
	$(MMU_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mmu/eco_clock_vt.tcl RUN_LOG_NAME_STEM=eco_clock_vt \
	  ECO_SPEF_SLOW=$(MMU_ECO_SPEF)/SS.spef ECO_SPEF_FAST=$(MMU_ECO_SPEF)/FF.spef \
	  ECO_CLOCK_LATEST=$(ECO_CLOCK_LATEST) ECO_CLOCK_ARRIVALS=$(ECO_CLOCK_ARRIVALS)
	rm -f $(MMU_RESULTS)/6_final.odb $(MMU_RESULTS)/6_final.sdc $(MMU_RESULTS)/6_final.gds $(MMU_RESULTS)/6_final.v
	$(MMU_ORFS) do-6_final.sdc do-6_report do-gds
	$(MMU_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mmu/rename_nets.tcl RUN_LOG_NAME_STEM=rename_nets

# the same swaps in a copy of the top's work folder, which top-eco-take then makes the top's
top-eco-clock-vt-copy:
	rm -rf $(MMU_ECO_WORK)
	cp -a $(MMU_WORK) $(MMU_ECO_WORK)
	$(MAKE) --no-print-directory top-eco-clock-vt MMU_WORK=$(MMU_ECO_WORK)

# the ECO's work folder becomes the top's (the one before is kept beside it, as MMU_WORK.before)
top-eco-take:
	test -f $(MMU_ECO_WORK)/results/6_final.odb
	rm -rf $(MMU_WORK).before
	mv $(MMU_WORK) $(MMU_WORK).before
	mv $(MMU_ECO_WORK) $(MMU_WORK)

top-clean:
	rm -rf $(MMU_WORK)/results $(MMU_WORK)/logs $(MMU_WORK)/reports $(MMU_WORK)/objects

# ECO on the finished top against sign-off's extracted parasitics (make top-eco after a sign-off
# run of the routed top); the final report, GDS and netlist are written again from 6_1_fill.odb
top-eco:
	$(MMU_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mmu/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SPEF_SLOW=$(CURDIR)/$(BUILD)/signoff/mmu/parasitics/SS.spef ECO_SPEF_FAST=$(CURDIR)/$(BUILD)/signoff/mmu/parasitics/FF.spef
	$(MMU_ORFS) do-6_final.sdc do-6_report do-gds
	$(MMU_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mmu/rename_nets.tcl RUN_LOG_NAME_STEM=rename_nets
