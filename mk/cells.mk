# Approved cell list and the cell checks

ERE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CELLS_DIR := build/cells
CELLS_KIT := $(sort $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/*_,RVT_* LVT_* SLVT_*)) \
  $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_,R_*.lef L_*.lef SL_*.lef)))
CELLS_CHECK := python3 flow/cells/check_cells.py --cells $(CELLS_DIR)

# Content stamp: rewritten only when the hash of the named files and text
# changes, so rules behind it run on content, never on file dates alone.
define content_stamp
@mkdir -p $(@D)
@cd $(ERE_ROOT) && { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: cells test-cells content-stamp-force
content-stamp-force:

cells: $(CELLS_DIR)/approved.txt

$(CELLS_DIR)/inputs.sha256: content-stamp-force
	$(call content_stamp,flow/cells/cell_list.py $(CELLS_KIT),)

$(CELLS_DIR)/approved.txt $(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/physical.txt &: $(CELLS_DIR)/inputs.sha256
	@test -n "$(CELLS_KIT)" || { echo "cells: no ASAP7 views under $(FLOW_HOME)"; exit 1; }
	python3 flow/cells/cell_list.py --lib-dir $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --out $(CELLS_DIR)

# Each bad case must fail with its own message
test-cells: cells
	@status=0; $(CELLS_CHECK) --slvt-max 35 tests/cases/cells_haxp5.v > $(CELLS_DIR)/test_haxp5.log || status=$$?; \
	  cat $(CELLS_DIR)/test_haxp5.log; \
	  test $$status -eq 1 && grep -q "FAIL 1 instance(s) of HAxp5_ASAP7_75t_R" $(CELLS_DIR)/test_haxp5.log
	@status=0; $(CELLS_CHECK) --slvt-max 35 --macro fakeram7_256x34 tests/cases/cells_slvt.v > $(CELLS_DIR)/test_slvt.log || status=$$?; \
	  cat $(CELLS_DIR)/test_slvt.log; \
	  test $$status -eq 1 && grep -q "FAIL SLVT is 50.00%" $(CELLS_DIR)/test_slvt.log
	@echo "test-cells: both bad cases failed as they should"
