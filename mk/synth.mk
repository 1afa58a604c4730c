# Synthesis of the bank partition and the top through ORFS, and the cell checks on their netlists

BANK_RESULTS := build/ere_bank/results/asap7/ere_bank/base
TOP_RESULTS := build/ere/results/asap7/ere/base
BANK_NETLIST := $(BANK_RESULTS)/1_2_yosys.v
TOP_NETLIST := $(TOP_RESULTS)/1_2_yosys.v
SYNTH_THREADS := 4

# The platform overwrites DONT_USE_CELLS, so the list goes on ORFS's command
# line. DFFHQx4 has no scan twin, so flops map to DFFHQN for the scan swap.
SYNTH_DONT_USE = $(shell grep -v '^\#' $(CELLS_DIR)/dont_use.txt) \
  DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_SL
ORFS_MAKE = cd $(FLOW_HOME) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make --no-print-directory \
  NUM_CORES=$(SYNTH_THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

# What each level's netlist depends on, as files and as tool versions. The
# file list counts, not the rest of the design file, so bench edits cost no
# synthesis.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SYNTH_COMMON := flow/synth/synth.tcl flow/synth/canonicalize.tcl mk/synth.mk $(CELLS_DIR)/dont_use.txt $(CELLS_DIR)/inputs.sha256 \
  $(wildcard constraints/*.sdc) $(FLOW_HOME)/platforms/asap7/config.mk $(wildcard $(FLOW_HOME)/scripts/synth*.tcl)
SYNTH_TOOLS = $(shell yosys -V) $(shell openroad -version)

.PHONY: synth-bank synth-top check-cells

synth-bank: build/ere_bank/synth.done
synth-top: build/ere/synth.done

build/ere_bank/inputs.sha256: content-stamp-force | cells
	$(call content_stamp,flow/ere_bank/config.mk $(call design_files,designs/ere_bank.json) $(SYNTH_COMMON),$(SYNTH_TOOLS) $(call design_files,designs/ere_bank.json))
	@test -f $(BANK_NETLIST) || rm -f build/ere_bank/synth.done

build/ere/inputs.sha256: content-stamp-force | cells
	$(call content_stamp,flow/ere/config.mk $(call design_files,design.json) $(SYNTH_COMMON),$(SYNTH_TOOLS) $(call design_files,design.json))
	@test -f $(TOP_NETLIST) || rm -f build/ere/synth.done

# The bank runs to 1_synth.odb. The top stops at the netlist, since the
# database needs the bank's LEF, which its own layout will give.
build/ere_bank/synth.done: build/ere_bank/inputs.sha256
	@rm -f $@
	$(ORFS_MAKE) DESIGN_CONFIG=$(ERE_ROOT)/flow/ere_bank/config.mk clean_synth
	$(ORFS_MAKE) DESIGN_CONFIG=$(ERE_ROOT)/flow/ere_bank/config.mk synth
	cp $< $@

build/ere/synth.done: build/ere/inputs.sha256
	@rm -f $@
	$(ORFS_MAKE) DESIGN_CONFIG=$(ERE_ROOT)/flow/ere/config.mk clean_synth
	$(ORFS_MAKE) DESIGN_CONFIG=$(ERE_ROOT)/flow/ere/config.mk $(ERE_ROOT)/$(TOP_NETLIST)
	cp $< $@

check-cells: synth-bank synth-top
	$(CELLS_CHECK) --macro fakeram7_256x34 --slvt-max 35 --modules $(BANK_NETLIST)
	$(CELLS_CHECK) --macro ere_bank --slvt-max 35 --modules $(TOP_NETLIST)

# Worst paths at SS on each netlist, with ideal clocks and no wires
.PHONY: synth-timing
synth-timing: synth-bank synth-top
	NETLIST=$(BANK_NETLIST) TOP=ere_bank SDC=constraints/ere_bank_func.sdc REPORT=build/ere_bank/synth_timing.rpt \
	  sta -no_init -threads $(SYNTH_THREADS) -exit flow/synth/synth_timing.tcl > build/ere_bank/synth_timing.log 2>&1
	NETLIST=$(TOP_NETLIST) TOP=ere SDC=constraints/ere_func.sdc REPORT=build/ere/synth_timing.rpt \
	  sta -no_init -threads $(SYNTH_THREADS) -exit flow/synth/synth_timing.tcl > build/ere/synth_timing.log 2>&1
	@head -5 build/ere_bank/synth_timing.rpt
	@head -5 build/ere/synth_timing.rpt
