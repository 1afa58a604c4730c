# Scan shift simulation of every chain at both levels, and its bad cases

SCAN_OUT := build/scan
SCAN_BANK_DB = $(BANK_PNR)/final.odb
SCAN_TOP_DB = $(TOP_PNR)/final.odb
SCAN_BANK_LEF = $(BANK_VIEWS)/ere_bank.lef
SCAN_SHIFT := python3 tests/scan/scan_shift.py

.PHONY: check-scan check-scan-bank check-scan-top scan-netlist-bank scan-netlist-top test-check-scan

# The netlists are written afresh on every run, because the databases can be
# swapped on the command line and a file date would not show it.
scan-netlist-bank:
	@mkdir -p $(SCAN_OUT)/logs
	@test -f $(SCAN_BANK_DB) || { echo "FAIL ere_bank: missing $(SCAN_BANK_DB)"; exit 1; }
	SCAN_DB=$(SCAN_BANK_DB) SCAN_NETLIST=$(SCAN_OUT)/ere_bank.v openroad -exit -no_init tests/scan/write_netlist.tcl \
	  > $(SCAN_OUT)/logs/netlist_ere_bank.log 2>&1 || { tail -5 $(SCAN_OUT)/logs/netlist_ere_bank.log; exit 1; }

scan-netlist-top:
	@mkdir -p $(SCAN_OUT)/logs
	@test -f $(SCAN_TOP_DB) || { echo "FAIL ere: missing $(SCAN_TOP_DB)"; exit 1; }
	@test -f $(SCAN_BANK_LEF) || { echo "FAIL ere: missing $(SCAN_BANK_LEF)"; exit 1; }
	SCAN_DB=$(SCAN_TOP_DB) SCAN_NETLIST=$(SCAN_OUT)/ere.v SCAN_LEFS=$(SCAN_BANK_LEF) openroad -exit -no_init tests/scan/write_netlist.tcl \
	  > $(SCAN_OUT)/logs/netlist_ere.log 2>&1 || { tail -5 $(SCAN_OUT)/logs/netlist_ere.log; exit 1; }

check-scan: check-scan-bank check-scan-top

check-scan-bank: scan-netlist-bank
	$(SCAN_SHIFT) --level ere_bank --netlist $(SCAN_OUT)/ere_bank.v --work $(SCAN_OUT)/ere_bank

check-scan-top: scan-netlist-bank scan-netlist-top
	$(SCAN_SHIFT) --level ere --netlist $(SCAN_OUT)/ere.v --bank-netlist $(SCAN_OUT)/ere_bank.v --work $(SCAN_OUT)/ere

# The check must reject a bank whose chain 1 skips a flop (seen in the
# tracing) and one whose flop on chain 2 has its scan enable tied low (seen
# only in the shift)
test-check-scan: scan-netlist-bank
	python3 tests/scan/damage.py $(SCAN_OUT)/ere_bank.v --skip $(SCAN_OUT)/bad_skip.v \
	  --scan-enable-low $(SCAN_OUT)/bad_scan_enable.v
	@status=0; $(SCAN_SHIFT) --level ere_bank --netlist $(SCAN_OUT)/bad_skip.v --work $(SCAN_OUT)/bad_skip \
	  > $(SCAN_OUT)/logs/bad_skip.log 2>&1 || status=$$?; \
	  grep -E 'FAIL|FIGURE' $(SCAN_OUT)/logs/bad_skip.log; \
	  test $$status -eq 1 && grep -q '^ere_bank chain 1 length ? FAIL net .* after 100 flops feeds 2 scan inputs' $(SCAN_OUT)/logs/bad_skip.log \
	    && grep -q '^FIGURE scan_chains_passed 3 of 4$$' $(SCAN_OUT)/logs/bad_skip.log
	@status=0; $(SCAN_SHIFT) --level ere_bank --netlist $(SCAN_OUT)/bad_scan_enable.v --work $(SCAN_OUT)/bad_scan_enable \
	  > $(SCAN_OUT)/logs/bad_scan_enable.log 2>&1 || status=$$?; \
	  grep -E 'FAIL|FIGURE' $(SCAN_OUT)/logs/bad_scan_enable.log; \
	  test $$status -eq 1 && grep -Eq '^ere_bank chain 2 length [0-9]+ (non-)?inverting FAIL [0-9]+ of [0-9]+ bits differ' $(SCAN_OUT)/logs/bad_scan_enable.log \
	    && grep -q '^FIGURE scan_chains_passed 3 of 4$$' $(SCAN_OUT)/logs/bad_scan_enable.log
	@echo "test-check-scan: both damaged banks failed as they should"
