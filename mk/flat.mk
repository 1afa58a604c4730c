# Flat timing of the top with its banks in OpenSTA

FLAT_OUT := build/flat
FLAT_THREADS := 3
FLAT_PATHS := 20
FLAT_BANKS := 6
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_BANK_NETLIST = $(BANK_PNR)/final.v
FLAT_BANK_SPEF = $(BANK_PNR)/final.spef
FLAT_TOP_NETLIST = $(TOP_PNR)/final.v
FLAT_TOP_SPEF = $(TOP_PNR)/final.spef

# The flow's lists of both levels, in the flow's order
flat_libs = $(call flow_libs,ere_bank,$(1)) $(filter-out $(call flow_libs,ere_bank,$(1)),$(call flow_libs,ere,$(1))) \
  $(NLDM)/fakeram7_256x34.lib
FLAT_LIBS_slow = $(call flat_libs,SS)
FLAT_LIBS_fast = $(call flat_libs,FF)

# One session: $(1) mode, $(2) corner, $(3) output folder, $(4) top SDC,
# $(5) bank SPEF. A session passes only with status 0 and its PASS line.
flat_session = mkdir -p $(3) && echo "flat timing $(1) $(2) -> $(3)/flat_$(1)_$(2).log" && \
  status=0; start=$$(date +%s); \
  env FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_PATHS=$(FLAT_PATHS) FLAT_LIBS="$(FLAT_LIBS_$(2))" \
  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(5) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SDC=$(4) FLAT_BANK_SDC=constraints/ere_bank_$(1).sdc \
  timeout 600 sta -no_init -no_splash -threads $(FLAT_THREADS) -exit flow/flat/flat_timing.tcl \
  > $(3)/flat_$(1)_$(2).log 2>&1 || status=$$?; \
  grep -E '^(FIGURE|PATH|FAIL|PASS)' $(3)/flat_$(1)_$(2).log; \
  echo "flat timing $(1) $(2): status $$status, $$(( $$(date +%s) - start )) s"; \
  test $$status -eq 0 && grep -q '^PASS flat_$(1)_$(2):' $(3)/flat_$(1)_$(2).log

.PHONY: check-flat test-check-flat flat-dev-inputs

# Every session runs, so one failure does not hide the figures of the rest
check-flat:
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  $(MAKE) --no-print-directory flat-session-$(mode)-$(corner) || failed=1;)) \
	test $$failed -eq 0 || { echo "check-flat: FAIL"; exit 1; }
	@echo "check-flat: every mode and corner passed"

flat-session-%:
	@$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_OUT)/reports,constraints/ere_$(word 1,$(subst -, ,$*)).sdc,$(FLAT_BANK_SPEF))

# The check must reject a bank SPEF that lacks one internal net with loads,
# once for every bank instance, and blame nothing else
FLAT_BAD := $(FLAT_OUT)/bad
test-check-flat:
	@mkdir -p $(FLAT_BAD)
	awk -f flow/flat/drop_net.awk $(FLAT_BANK_SPEF) > $(FLAT_BAD)/ere_bank.spef 2> $(FLAT_BAD)/dropped_net.txt
	@echo "test-check-flat: dropped $$(cat $(FLAT_BAD)/dropped_net.txt)"
	@if ($(call flat_session,func,slow,$(FLAT_BAD),constraints/ere_func.sdc,$(FLAT_BAD)/ere_bank.spef)); then \
	  echo "test-check-flat: the damaged SPEF passed"; exit 1; fi
	@log=$(FLAT_BAD)/flat_func_slow.log; \
	  banks=$$(grep -c '^FAIL flat_func_slow: gen_bank\[[0-9]*\]\.u_bank: 1 nets with loads and no parasitics' $$log); \
	  others=$$(grep '^FAIL flat_func_slow: .* nets with loads and no parasitics' $$log | grep -vc ': gen_bank\[[0-9]*\]\.u_bank: 1 nets'); \
	  echo "test-check-flat: $$banks banks blamed, $$others other findings"; \
	  named=$$(grep -c "nets with loads and no parasitics, first gen_bank.*/$$(tr -d '\\' < $(FLAT_BAD)/dropped_net.txt)$$" $$log); \
	  test "$$banks" -eq $(FLAT_BANKS) -a "$$named" -eq $(FLAT_BANKS) -a "$$others" -eq 0 \
	  || { echo "test-check-flat: the damaged SPEF was not rejected as expected"; exit 1; }
	@echo "test-check-flat: the damaged SPEF failed as it should"

# Development inputs from the placed databases, for use before the final
# files exist: make check-flat FLAT_BANK_NETLIST=build/flat/dev/ere_bank.v ...
FLAT_DEV := $(FLAT_OUT)/dev
FLAT_DEV_DB := build/dev
FLAT_DEV_LEFS = $(foreach vt,$(call flow_flavours,ere),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ASAP7)/lef/fakeram7_256x34.lef
flat-dev-inputs:
	@mkdir -p $(FLAT_DEV)
	env CELL_LEFS="$(FLAT_DEV_LEFS)" SLOW_LIBS="$(FLAT_LIBS_slow)" DEV_DB=$(FLAT_DEV_DB)/ere_bank_4_place.odb \
	  DEV_NETLIST=$(FLAT_DEV)/ere_bank.v DEV_SPEF=$(FLAT_DEV)/ere_bank.spef \
	  openroad -no_init -exit -threads $(FLAT_THREADS) flow/flat/dev_inputs.tcl > $(FLAT_DEV)/ere_bank.log 2>&1
	env CELL_LEFS="$(FLAT_DEV_LEFS) $(FLAT_DEV_DB)/ere_bank_views/ere_bank.lef" \
	  SLOW_LIBS="$(FLAT_LIBS_slow) $(FLAT_DEV_DB)/ere_bank_views/ere_bank_slow.lib" DEV_DB=$(FLAT_DEV_DB)/ere_4_place.odb \
	  DEV_NETLIST=$(FLAT_DEV)/ere.v DEV_SPEF=$(FLAT_DEV)/ere.spef \
	  openroad -no_init -exit -threads $(FLAT_THREADS) flow/flat/dev_inputs.tcl > $(FLAT_DEV)/ere.log 2>&1
	@grep -h '^dev inputs' $(FLAT_DEV)/ere_bank.log $(FLAT_DEV)/ere.log
