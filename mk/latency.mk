# Write-back latency and accumulate loop, measured in simulation and on the lane netlist

LATENCY_OUT := build/latency
LATENCY_DAMAGE := lane issue

.PHONY: check-latency test-check-latency

check-latency:
	bash tests/latency/run.sh rtl $(LATENCY_OUT)/check

# Each damaged copy must fail on the figure that its damage lengthens
latency_expected_lane := ^FAIL accumulate_loop_registers 4 is above 3$$
latency_expected_issue := ^FAIL accumulate_loop_cycles 4 is above 3$$

test-check-latency:
	@$(foreach kind,$(LATENCY_DAMAGE), \
	  bash tests/latency/damage.sh $(kind) rtl $(LATENCY_OUT)/bad_$(kind)/rtl || exit 1; \
	  status=0; bash tests/latency/run.sh $(LATENCY_OUT)/bad_$(kind)/rtl $(LATENCY_OUT)/bad_$(kind) \
	    > $(LATENCY_OUT)/bad_$(kind)/check.log 2>&1 || status=$$?; \
	  grep -E '^(FIGURE|FAIL|PASS)' $(LATENCY_OUT)/bad_$(kind)/check.log; \
	  test $$status -ne 0 && grep -q '$(latency_expected_$(kind))' $(LATENCY_OUT)/bad_$(kind)/check.log \
	    || { echo "test-check-latency: the $(kind) damage was not caught"; exit 1; };)
	@echo "test-check-latency: both damaged copies failed as they should"
