# Sign-off: both levels rebuilt to GDS, the sign-off command at each level,
# and the project's own checks of what the command does not measure

SIGNOFF_RUN_JOBS := 8

.PHONY: signoff signoff-bank signoff-top check-cells-final check-floorplan-final own-checks

# Approved list and SLVT share on the final databases. Fill, decap and taps
# carry no drive and are counted apart.
check-cells-final: $(BANK_PNR)/final.odb $(TOP_PNR)/final.odb
	$(CELLS_CHECK) --macro fakeram7_256x34 --slvt-max 35 $(BANK_PNR)/final.odb
	$(CELLS_CHECK) --macro ere_bank --slvt-max 35 $(TOP_PNR)/final.odb

check-floorplan-final: $(BANK_PNR)/final.odb $(TOP_PNR)/final.odb
	CHECK_LEVEL=ere_bank CHECK_DB=$(BANK_PNR)/final.odb openroad -exit -no_init flow/check_floorplan.tcl
	CHECK_LEVEL=ere CHECK_DB=$(TOP_PNR)/final.odb openroad -exit -no_init flow/check_floorplan.tcl

signoff-bank: $(BANK_PNR)/final.odb
	signoff run signoff/ere_bank.toml -j $(SIGNOFF_RUN_JOBS)

signoff-top: $(TOP_PNR)/final.odb abstract-bank $(TOP_PNR)/bumps.toml
	signoff run signoff/ere.toml -j $(SIGNOFF_RUN_JOBS)

# Every step runs however the ones before it end, and the target fails at
# the end if any of them failed
SIGNOFF_STEPS := signoff-bank signoff-top check-cells-final check-floorplan-final check-scan check-latency check-flat
signoff: final-bank abstract-bank final-top $(TOP_PNR)/bumps.toml
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"
