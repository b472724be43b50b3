# make signoff: every level from a clean checkout to GDS in the order of the runs on record, the
# sign-off of each level with its own out folder, and the project's own checks.
#
# Each step leaves a stamp in $(SIGNOFF_STEPS) when it ends, and its output in a log beside it, so
# a run that is stopped (a session's end, a lost machine) goes on with `make signoff` from the first
# step that did not end; a step that is cut part way starts again from its own input. The steps run
# side by side where their inputs allow: the bank's and the walker's flows, then the top's flow
# beside the partitions' sign-off runs. Threads and jobs are pinned, since the flow repeats exactly
# only at a fixed thread count: five for each partition's flow (bank_r13, walker_r9), eight for the
# top's (mmu_r20 and its ECO rounds).
#
# Each partition gets two rounds of its ECO, each against a fresh extraction (a round with nothing
# to repair leaves the database as it is). The top gets up to four ECO rounds, the threshold swaps
# and two more rounds, as mmu_r25 to mmu_r31 had; before each, sign-off's timing groups run on
# the routed top (parasitics, slack, electrical, clocks and placement), and once they all pass the
# rounds left are skipped (scripts/signoff_clean.py reads the report). Then the clock buffers of
# the top's registers that flat timing finds after the specification's window get faster threshold
# variants (step mmu-clock). A sign-off run that fails
# does not stop the rest; the target fails at the end if any sign-off run or check failed, and
# prints each one's status.
#
# A line that names $(MAKE) runs even under make -n; the steps' lines name it only through a
# variable (signoff_make, step_make), which make -n prints without running, so make -n prints every
# step, sign-off runs included, and runs none of them (nor empties their folders).

SIGNOFF_STEPS = $(BUILD)/steps
SIGNOFF_BLOCK_CORES = 5
SIGNOFF_TOP_CORES = 8
SIGNOFF_JOBS_bank = 3
SIGNOFF_JOBS_walker = 5
SIGNOFF_JOBS_mmu = 8
SIGNOFF_QUICK = parasitics slack electrical clocks placement
SIGNOFF_QUICK_LIST = parasitics,slack,electrical,clocks,placement
SIGNOFF_TOP_ROUNDS = 1 2 3 4 5 6 7
# round 5 is the threshold swaps
SIGNOFF_VT_ROUND = 5

signoff_make = $(MAKE)
step = $(SIGNOFF_STEPS)/$(1)
step_log = $(SIGNOFF_STEPS)/$(1).log
# a step's sub-make, its output in the step's log; on a failure the log's end is printed
step_make = $(signoff_make) -j1 --no-print-directory $(2) > $(call step_log,$(1)) 2>&1 || { tail -n 30 $(call step_log,$(1)); exit 1; }

.PHONY: signoff signoff-steps signoff-status

signoff:
	@mkdir -p $(SIGNOFF_STEPS)
	+$(MAKE) --no-print-directory -j 4 signoff-steps
	@$(MAKE) --no-print-directory signoff-status

signoff-steps: $(call step,checks)

# what each sign-off run and the checks said; fails unless every sign-off run said SIGNOFF PASS and
# the checks passed
signoff-status:
	@status=0; for s in bank-signoff walker-signoff mmu-signoff checks; do \
	  f=$(SIGNOFF_STEPS)/$$s; \
	  if [ ! -f $$f ]; then echo "$$s: not run"; status=1; \
	  else verdict=$$(grep -h '^SIGNOFF' $(SIGNOFF_STEPS)/$$s.log | tail -n 1); \
	    if [ "$$(cat $$f)" = 0 ] && { [ $$s = checks ] || case "$$verdict" in "SIGNOFF PASS"*) true;; *) false;; esac; }; then \
	      echo "$$s: pass $$verdict"; \
	    else echo "$$s: FAIL, exit $$(cat $$f) $$verdict"; status=1; fi; fi; \
	done; exit $$status

# --- partitions: flow, two ECO rounds, views ------------------------------------------------------
define block_steps
$(call step,$(1)-flow):
	@mkdir -p $(SIGNOFF_STEPS)
	$(call step_make,$(1)-flow,$(1)-final NUM_CORES=$(SIGNOFF_BLOCK_CORES))
	echo done > $$@

$(call step,$(1)-extract1): $(call step,$(1)-flow)
	signoff run signoff/mmu_$(1).toml --only parasitics --out $(BUILD)/signoff/mmu_$(1) -D work=$(call block_dir,$(1)) > $(call step_log,$(1)-extract1) 2>&1
	echo done > $$@
$(call step,$(1)-eco1): $(call step,$(1)-extract1)
	$(call step_make,$(1)-eco1,$(1)-eco NUM_CORES=$(SIGNOFF_BLOCK_CORES))
	echo done > $$@

$(call step,$(1)-extract2): $(call step,$(1)-eco1)
	signoff run signoff/mmu_$(1).toml --only parasitics --out $(BUILD)/signoff/mmu_$(1) -D work=$(call block_dir,$(1)) > $(call step_log,$(1)-extract2) 2>&1
	echo done > $$@
$(call step,$(1)-eco2): $(call step,$(1)-extract2)
	$(call step_make,$(1)-eco2,$(1)-eco NUM_CORES=$(SIGNOFF_BLOCK_CORES))
	echo done > $$@

$(call step,$(1)-views): $(call step,$(1)-eco2)
	$(call step_make,$(1)-views,$(1)-views NUM_CORES=$(SIGNOFF_BLOCK_CORES))
	echo done > $$@

# the partition's full sign-off, recorded, beside the top's flow; its exit status is the stamp
$(call step,$(1)-signoff): $(call step,$(1)-views)
	signoff run signoff/mmu_$(1).toml --out $(BUILD)/signoff/mmu_$(1) -D work=$(call block_dir,$(1)) -j $(SIGNOFF_JOBS_$(1)) --record > $(call step_log,$(1)-signoff) 2>&1; echo $$$$? > $$@
endef
$(foreach b,$(BLOCKS),$(eval $(call block_steps,$(b))))

# --- the top: flow, then timing groups and ECO rounds ------------------------------------------
$(call step,mmu-flow): $(call step,bank-views) $(call step,walker-views)
	$(call step_make,mmu-flow,top-final NUM_CORES=$(SIGNOFF_TOP_CORES))
	echo done > $@

# Before round N: sign-off's timing groups on the top as it stands (their parasitics are the
# ECO's input); the stamp says clean or violations. Once a check was clean, or a round skipped,
# the rounds after it are skipped with no run.
top_prev = $(if $(filter 1,$(1)),$(call step,mmu-flow),$(call step,mmu-eco$(shell expr $(1) - 1)))
define top_round
$(call step,mmu-check$(1)): $(call top_prev,$(1))
	if grep -qx skipped $$<; then echo skipped > $$@.tmp; else \
	  signoff run signoff/mmu.toml --only $(SIGNOFF_QUICK_LIST) --out $(BUILD)/signoff/mmu -D work=$(BUILD)/flow/mmu -j $(SIGNOFF_JOBS_mmu) > $(call step_log,mmu-check$(1)) 2>&1; \
	  python3 scripts/signoff_clean.py $(BUILD)/signoff/mmu/report.json $(SIGNOFF_QUICK) > $$@.tmp; fi
	cat $$@.tmp
	mv $$@.tmp $$@

$(call step,mmu-eco$(1)): $(call step,mmu-check$(1))
	if grep -qx violations $$<; then $(call step_make,mmu-eco$(1),$(if $(filter $(SIGNOFF_VT_ROUND),$(1)),top-eco-vt-copy,top-eco-reroute) NUM_CORES=$(SIGNOFF_TOP_CORES)) && \
	  $(signoff_make) --no-print-directory top-eco-take; fi
	if grep -qx violations $$<; then echo eco; else echo skipped; fi > $$@
endef
$(foreach n,$(SIGNOFF_TOP_ROUNDS),$(eval $(call top_round,$(n))))

# After the rounds: flat timing at SS across the levels on sign-off's parasitics of the top as it
# stands and of the partitions' runs (its exit status is not read here, since the check runs again
# in make checks), then threshold swaps on the clock buffers of the top's registers that it finds
# later than ECO_CLOCK_LATEST (flow/mmu/eco_clock_vt.tcl); no cell moves and no wire changes.
$(call step,mmu-clock): $(call step,mmu-eco$(lastword $(SIGNOFF_TOP_ROUNDS))) $(call step,bank-signoff) $(call step,walker-signoff)
	signoff run signoff/mmu.toml --only parasitics --out $(BUILD)/signoff/mmu -D work=$(BUILD)/flow/mmu -j $(SIGNOFF_JOBS_mmu) > $(call step_log,mmu-clock) 2>&1
	rm -f $(BUILD)/checks/flat/func_SS/insertion.txt
	-$(signoff_make) --no-print-directory checks-flat CORNER=SS >> $(call step_log,mmu-clock) 2>&1
	test -s $(BUILD)/checks/flat/func_SS/insertion.txt
	$(call step_make,mmu-clock-eco,top-eco-clock-vt-copy NUM_CORES=$(SIGNOFF_TOP_CORES)) && \
	  $(signoff_make) --no-print-directory top-eco-take
	echo eco > $@

# the top's full sign-off, recorded, once both partitions' runs have ended (its levels check reads
# their reports)
$(call step,mmu-signoff): $(call step,mmu-clock) $(call step,bank-signoff) $(call step,walker-signoff)
	signoff run signoff/mmu.toml --out $(BUILD)/signoff/mmu -D work=$(BUILD)/flow/mmu -j $(SIGNOFF_JOBS_mmu) --record > $(call step_log,mmu-signoff) 2>&1; echo $$? > $@

# the project's checks, on the final layouts and sign-off's parasitics
$(call step,checks): $(call step,mmu-signoff)
	$(signoff_make) --no-print-directory -k checks > $(call step_log,checks) 2>&1; echo $$? > $@
