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

# Each run writes its figures to runs/signoff.csv, so a commit of that file
# records the run that its layout came from
signoff-bank: $(BANK_PNR)/final.odb
	signoff run signoff/ere_bank.toml -j $(SIGNOFF_RUN_JOBS) --record

signoff-top: $(TOP_PNR)/final.odb abstract-bank $(TOP_PNR)/bumps.toml
	signoff run signoff/ere.toml -j $(SIGNOFF_RUN_JOBS) --record

# Steps of make signoff. Each waits for the levels that it reads, runs in a
# make of its own that takes the finished databases and views as they stand
# (-o), so that no two makes rewrite a stage's content stamp at once, and
# records its exit status instead of stopping the rest. Under make -j2 the
# bank's sign-off runs while the top is laid out.
STEP_DIR := build/signoff-steps
STEP_OLD := $(addprefix -o ,$(BANK_PNR)/final.odb $(TOP_PNR)/final.odb $(TOP_PNR)/bumps.toml $(BANK_VIEW_FILES) \
  $(TOP_VIEW_FILES) $(CELLS_DIR)/approved.txt)
BANK_STEPS := signoff-bank
TOP_STEPS := signoff-top check-cells-final check-floorplan-final check-scan check-flat count-cells handoff
SIGNOFF_STEPS := $(BANK_STEPS) check-latency $(TOP_STEPS)

.PHONY: $(addprefix step-,$(SIGNOFF_STEPS))
$(addprefix step-,$(BANK_STEPS)): final-bank
$(addprefix step-,$(TOP_STEPS)): final-bank abstract-bank final-top $(TOP_PNR)/bumps.toml

# The hand-off takes the parasitics that both sign-off runs extracted
step-handoff: step-signoff-bank step-signoff-top abstract-top
$(addprefix step-,$(SIGNOFF_STEPS)): step-%:
	@mkdir -p $(STEP_DIR)
	@echo "== $* started $$(date -u +%H:%M), log $(STEP_DIR)/$*.log"
	@status=0; $(MAKE) --no-print-directory $(STEP_OLD) $* > $(STEP_DIR)/$*.log 2>&1 || status=$$?; \
	  echo $$status > $(STEP_DIR)/$*.status; \
	  echo "== $* ended $$(date -u +%H:%M), status $$status"; \
	  if [ $$status -ne 0 ]; then tail -5 $(STEP_DIR)/$*.log; fi

signoff: $(addprefix step-,$(SIGNOFF_STEPS))
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  test "$$(cat $(STEP_DIR)/$$step.status)" = 0 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; echo "signoff: every step passed"

# Release bars at both levels, on the build of a finished make signoff. Each
# run has a folder of its own, so the recorded runs that the top's levels
# check and the hand-off read stay as they are.
.PHONY: release release-bank release-top
release: release-bank release-top

release-bank:
	signoff run signoff/ere_bank.toml -j $(SIGNOFF_RUN_JOBS) --release --out build/signoff/release-ere_bank

release-top:
	signoff run signoff/ere.toml -j $(SIGNOFF_RUN_JOBS) --release --out build/signoff/release-ere
