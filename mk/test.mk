# Tests and the checks that CI runs on every landing

SIGNOFF_JOBS := 6

.PHONY: test ci test-model test-lane test-bank test-regs test-xprop signoff-function early-bank early-top

# Quick tests of the sources alone
test: test-model test-lane test-bank test-regs test-xprop signoff-function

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

# The bench on the RTL, its coverage and its mutants, at each level
signoff-function:
	signoff run signoff/ere.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function-ere
	signoff run signoff/ere_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function-ere_bank

# Constraints and taps before routing: the placed bank, the synthesized top
early-bank: $(BANK_PNR)/4_place.odb
	signoff run signoff/ere_bank.toml --early $(BANK_PNR)/4_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early-ere_bank

early-top: synth-top
	signoff run signoff/ere.toml --early $(TOP_NETLIST) -j $(SIGNOFF_JOBS) --out build/signoff/early-ere

ci: test test-cells check-cells place-bank early-bank early-top check-floorplan-bank test-check-floorplan \
  check-latency test-check-latency test-check-scan-placed

# The scan check's bad cases need only a bank with stitched chains, which
# placement already gives
.PHONY: test-check-scan-placed
test-check-scan-placed: $(BANK_PNR)/4_place.odb
	$(MAKE) --no-print-directory test-check-scan SCAN_BANK_DB=$(BANK_PNR)/4_place.odb
