# continuous integration, called by .ci/run

CI_OUT = $(BUILD)/ci
TB_FILES = tb/mmu_tb_ref.sv tb/mmu_tb_l2.sv tb/mmu_tb.sv
RTL_REST = $(filter-out rtl/mmu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: test ci-tools model-test bench ci-function ci-bank-place ci-early-bank ci-early-walker ci-early-top

# tools the checks need; the EDA tools come with the machine image
ci-tools:
	@for tool in signoff verilator iverilog yosys openroad sta python3 sby yices-smt2; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	python3 -c "import pytest" 2>/dev/null || python3 -m pip install --quiet pytest

# the reference model's own tests
model-test:
	python3 -m pytest -q tests

# every bench run on the rtl, outside sign-off
bench:
	@mkdir -p $(BUILD)/bench
	verilator --binary --timing -j $(NUM_CORES) -Wno-fatal --top-module mmu_tb -Irtl -Itb \
	  rtl/mmu_pkg.sv $(RTL_REST) tb/models/*.sv $(TB_FILES) -o mmu_tb --Mdir $(BUILD)/bench/obj >$(BUILD)/bench/build.log
	@python3 -c "import json; [print(p) for p in json.load(open('designs/mmu.json'))['bench']['plusargs']]" | \
	{ status=0; while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' =' ',='); \
	  $(BUILD)/bench/obj/mmu_tb $$args +period_ns=1.111 >$(BUILD)/bench/$$name.log 2>&1; \
	  verdict=$$(grep -h '^BENCH' $(BUILD)/bench/$$name.log | tail -n 1); \
	  echo "$$name: $${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status; }

# lock, design, bench, coverage and mutants; an open item on the pending list passes
ci-function:
	signoff run signoff/mmu.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/mmu_function -j $(NUM_CORES)

ci-bank-place: bank-ci

ci-early-bank:
	signoff run signoff/mmu_bank.toml --early $(call block_dir,bank)/results/$(CI_STAGE).odb --out $(CI_OUT)/mmu_bank_early

ci-early-walker: walker-synth
	signoff run signoff/mmu_walker.toml --early $(call block_dir,walker)/results/1_2_yosys.v --out $(CI_OUT)/mmu_walker_early

ci-early-top: top-synth
	signoff run signoff/mmu.toml --early $(BUILD)/flow/mmu/results/1_2_yosys.v --out $(CI_OUT)/mmu_early

# the test command
test:
	scripts/run_tests.sh
