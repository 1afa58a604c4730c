# Tests and the checks that CI runs on every landing

SIGNOFF_JOBS := 6

.PHONY: test ci test-model test-lane test-bank test-regs test-xprop test-banks signoff-function early-bank early-top

# Quick tests of the sources alone. A bench added to this list becomes a CI
# step of its own.
TEST_STEPS := test-model test-lane test-bank test-regs test-xprop test-banks signoff-function
test: $(TEST_STEPS)

test-model:
	python3 -m pytest -q tests/model

test-lane:
	bash tests/lane/run.sh

test-bank:
	SEEDS="1 2 3" sh tests/bank/run.sh

test-regs:
	SEEDS="1 2 3" sh tests/regs/run.sh

test-xprop:
	bash tests/xprop/run.sh

# The top bench at eight banks, which the sign-off runs cannot set
test-banks:
	sh tests/banks/run.sh

# The bench on the RTL, its coverage and its mutants, at each level
signoff-function:
	signoff run signoff/ere.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function-ere
	signoff run signoff/ere_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function-ere_bank

# Constraints and taps before routing: the placed bank, the synthesized top
early-bank: $(BANK_PNR)/4_place.odb
	signoff run signoff/ere_bank.toml --early $(BANK_PNR)/4_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early-ere_bank

early-top: synth-top
	signoff run signoff/ere.toml --early $(TOP_NETLIST) -j $(SIGNOFF_JOBS) --out build/signoff/early-ere

# CI steps, long chains first, since make starts the ready steps in this order
CI_STEPS := signoff-function cells synth-bank synth-top place-bank early-top check-cells test-cells \
  $(filter-out signoff-function,$(TEST_STEPS)) check-latency test-check-latency \
  early-bank test-check-scan-placed check-floorplan-bank test-check-floorplan
CI_DIR := build/ci

# Three steps at a time: the function runs at SIGNOFF_JOBS, the layout chain
# and one short step. Synthesis is one Yosys thread and placement peaks at
# FLOW_THREADS, so the steps' own thread counts add up to 12 to 15.
CI_JOBS := 3

ci:
	@mkdir -p $(CI_DIR) && rm -f $(CI_DIR)/*.status
	@status=0; $(MAKE) --no-print-directory -k -j$(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS)) || status=$$?; \
	  echo "ci: steps"; \
	  for step in $(CI_STEPS); do \
	    if [ ! -f $(CI_DIR)/$$step.status ]; then printf '  %-24s not run\n' $$step; status=1; continue; fi; \
	    read code seconds < $(CI_DIR)/$$step.status; \
	    if [ $$code -eq 0 ]; then printf '  %-24s pass %5d s\n' $$step $$seconds; \
	    else printf '  %-24s FAIL %5d s, status %d\n' $$step $$seconds $$code; fi; \
	  done; \
	  if [ $$status -ne 0 ]; then echo "ci: FAIL, logs in $(CI_DIR)"; exit 1; fi; echo "ci: every step passed"

# Order of the steps. The function runs take the sources alone. Short steps
# wait for the cell list too, because make queues a ready step ahead of any
# that becomes ready later, and synthesis must take the first free slots.
ci-step-synth-bank ci-step-synth-top ci-step-test-cells: ci-step-cells
$(addprefix ci-step-,$(filter-out signoff-function,$(TEST_STEPS)) check-latency test-check-latency): ci-step-cells
ci-step-place-bank: ci-step-synth-bank
ci-step-early-top: ci-step-synth-top
ci-step-check-cells: ci-step-synth-bank ci-step-synth-top
ci-step-early-bank ci-step-test-check-scan-placed ci-step-check-floorplan-bank ci-step-test-check-floorplan: ci-step-place-bank

# What a step leaves for the steps after it. Each step runs in a make of its
# own, which takes the others' files as they stand (-o) and so never reaches
# their content stamps, because two makes must not rewrite a stamp at once. A
# step that reads one of these files must be ordered after the step that
# writes it.
ci_output_cells = $(CELLS_DIR)/approved.txt
ci_output_synth-bank = build/ere_bank/synth.done
ci_output_synth-top = build/ere/synth.done
ci_output_place-bank = $(BANK_PNR)/4_place.odb
ci_old = $(addprefix -o ,$(filter-out $(ci_output_$(1)),$(foreach step,cells synth-bank synth-top place-bank,$(ci_output_$(step)))))

.PHONY: $(addprefix ci-step-,$(CI_STEPS))
$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@mkdir -p $(CI_DIR)
	@echo "== $* started $$(date -u +%H:%M:%S), log $(CI_DIR)/$*.log"
	@start=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory $(call ci_old,$*) $* > $(CI_DIR)/$*.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); echo "$$status $$seconds" > $(CI_DIR)/$*.status; \
	  echo "== $* ended $$(date -u +%H:%M:%S), status $$status, $$seconds s"; \
	  if [ $$status -ne 0 ]; then tail -30 $(CI_DIR)/$*.log; fi; \
	  exit $$status

# The scan check's bad cases need only a bank with stitched chains, which
# placement already gives
.PHONY: test-check-scan-placed
test-check-scan-placed: $(BANK_PNR)/4_place.odb
	$(MAKE) --no-print-directory test-check-scan SCAN_BANK_DB=$(BANK_PNR)/4_place.odb
