# Physical flow from the synthesized netlist through placement, both levels

FLOW_THREADS := 8
ASAP7 = $(FLOW_HOME)/platforms/asap7
NLDM = $(ASAP7)/lib/NLDM

# Flavours in the order of the level's synthesis set-up, then SLVT for timing
# repair. The first gives flops, taps and ties.
flow_flavours = $(patsubst %VT,%,$(call flow_vt,$(1)) $(filter-out $(call flow_vt,$(1)),SLVT))
flow_vt = $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/$(1)/config.mk)
flow_libs = $(foreach vt,$(call flow_flavours,$(1)),$(addprefix $(NLDM)/asap7sc7p5t_, \
  AO_$(vt)VT_$(2)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(2)_nldm_220122.lib.gz OA_$(vt)VT_$(2)_nldm_211120.lib.gz \
  SIMPLE_$(vt)VT_$(2)_nldm_211120.lib.gz SEQ_$(vt)VT_$(2)_nldm_220123.lib))

BANK_PNR := build/ere_bank/pnr
TOP_PNR := build/ere/pnr
BANK_VIEWS := build/ere_bank/views

# Stage settings of a level: $(1) level, $(2) netlist, $(3) macro LEFs, $(4) slow and $(5) fast macro views
flow_settings = FLOW_THREADS=$(FLOW_THREADS) DESIGN=$(1) LEVEL_DIR=flow/$(1) \
  RESULTS_DIR=build/$(1)/pnr REPORTS_DIR=build/$(1)/pnr/reports NETLIST=$(2) \
  SDC_FILE=constraints/$(1)_func.sdc DONT_USE_FILE=$(CELLS_DIR)/dont_use.txt \
  TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef \
  CELL_LEFS="$(foreach vt,$(call flow_flavours,$(1)),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
  MACRO_LEFS="$(3)" SLOW_LIBS="$(call flow_libs,$(1),SS) $(4)" FAST_LIBS="$(call flow_libs,$(1),FF) $(5)" \
  TAP_CELL=TAPCELL_ASAP7_75t_$(firstword $(call flow_flavours,$(1))) PRIMARY_FLAVOUR=$(firstword $(call flow_flavours,$(1)))
BANK_SETTINGS = $(call flow_settings,ere_bank,$(BANK_NETLIST),$(ASAP7)/lef/fakeram7_256x34.lef,$(NLDM)/fakeram7_256x34.lib,$(NLDM)/fakeram7_256x34.lib)
TOP_SETTINGS = $(call flow_settings,ere,$(TOP_NETLIST),$(BANK_VIEWS)/ere_bank.lef,$(BANK_VIEWS)/ere_bank_slow.lib,$(BANK_VIEWS)/ere_bank_fast.lib)

# One stage: $(1) level folder, $(2) settings, $(3) script, $(4) log name
define run_stage
@mkdir -p $(1)/logs
@echo "$(3) -> $(1)/logs/$(4).log"
@set -o pipefail; env $(2) openroad -exit -no_init -threads $(FLOW_THREADS) $(3) 2>&1 | tee $(1)/logs/$(4).log > /dev/null \
  || { tail -20 $(1)/logs/$(4).log; exit 1; }
@grep -E '^(synthesized|bank|top|floorplan|scan|placed|worst slack|tns|saved)' $(1)/logs/$(4).log || true
endef

FLOW_COMMON := flow/scripts/common.tcl
BANK_SDC := constraints/ere_bank_func.sdc constraints/ere_common.sdc
TOP_SDC := constraints/ere_func.sdc constraints/ere_common.sdc constraints/ere_crossings.sdc constraints/ere_chains.sdc

.PHONY: place-bank place-top floorplan-bank scan-bank pdn-bank floorplan-top scan-top pdn-top \
  abstract-bank abstract-top report-bank report-top check-floorplan check-floorplan-bank check-floorplan-top \
  test-check-floorplan

floorplan-bank: $(BANK_PNR)/1_floorplan.odb
scan-bank: $(BANK_PNR)/2_scan.odb
pdn-bank: $(BANK_PNR)/3_pdn.odb
place-bank: $(BANK_PNR)/4_place.odb
floorplan-top: $(TOP_PNR)/1_floorplan.odb
scan-top: $(TOP_PNR)/2_scan.odb
pdn-top: $(TOP_PNR)/3_pdn.odb
place-top: $(TOP_PNR)/4_place.odb

# Content stamps: each holds the hash of its stage's scripts and settings and
# of the stamp before it, so a stage reruns only when one of those changes.
# A missing input stops the rule before its stamp is rewritten.
$(BANK_PNR)/1_floorplan.sha256: content-stamp-force | synth-bank cells
	@ls $(BANK_NETLIST) $(CELLS_DIR)/dont_use.txt > /dev/null
	$(call content_stamp,$(FLOW_COMMON) flow/scripts/floorplan.tcl flow/ere_bank/floorplan.tcl $(BANK_NETLIST) $(BANK_SDC) $(CELLS_DIR)/dont_use.txt,$(BANK_SETTINGS))
$(TOP_PNR)/1_floorplan.sha256: content-stamp-force | synth-top abstract-bank
	@ls $(TOP_NETLIST) $(BANK_VIEWS)/ere_bank.lef $(BANK_VIEWS)/ere_bank_slow.lib $(BANK_VIEWS)/ere_bank_fast.lib > /dev/null
	$(call content_stamp,$(FLOW_COMMON) flow/scripts/floorplan.tcl flow/ere/floorplan.tcl $(TOP_NETLIST) $(TOP_SDC) $(CELLS_DIR)/dont_use.txt \
	  $(BANK_VIEWS)/ere_bank.lef $(BANK_VIEWS)/ere_bank_slow.lib $(BANK_VIEWS)/ere_bank_fast.lib,$(TOP_SETTINGS))

define later_stamps
build/$(1)/pnr/2_scan.sha256: build/$(1)/pnr/1_floorplan.sha256 content-stamp-force
	$$(call content_stamp,$$< $(FLOW_COMMON) flow/scripts/scan.tcl,)
build/$(1)/pnr/3_pdn.sha256: build/$(1)/pnr/2_scan.sha256 content-stamp-force
	$$(call content_stamp,$$< $(FLOW_COMMON) flow/scripts/pdn.tcl flow/$(1)/pdn.tcl $(wildcard flow/$(1)/spine_straps.tcl),)
build/$(1)/pnr/4_place.sha256: build/$(1)/pnr/3_pdn.sha256 content-stamp-force
	$$(call content_stamp,$$< $(FLOW_COMMON) flow/scripts/place.tcl flow/$(1)/place.tcl,)
endef
$(eval $(call later_stamps,ere_bank))
$(eval $(call later_stamps,ere))

# Stages. Each reads the database before it, which its stamp already covers.
$(BANK_PNR)/1_floorplan.odb: $(BANK_PNR)/1_floorplan.sha256
	$(call run_stage,$(BANK_PNR),$(BANK_SETTINGS),flow/scripts/floorplan.tcl,1_floorplan)
$(BANK_PNR)/2_scan.odb: $(BANK_PNR)/2_scan.sha256 | $(BANK_PNR)/1_floorplan.odb
	$(call run_stage,$(BANK_PNR),$(BANK_SETTINGS),flow/scripts/scan.tcl,2_scan)
$(BANK_PNR)/3_pdn.odb: $(BANK_PNR)/3_pdn.sha256 | $(BANK_PNR)/2_scan.odb
	$(call run_stage,$(BANK_PNR),$(BANK_SETTINGS),flow/scripts/pdn.tcl,3_pdn)
$(BANK_PNR)/4_place.odb: $(BANK_PNR)/4_place.sha256 | $(BANK_PNR)/3_pdn.odb
	$(call run_stage,$(BANK_PNR),$(BANK_SETTINGS),flow/scripts/place.tcl,4_place)

$(TOP_PNR)/1_floorplan.odb: $(TOP_PNR)/1_floorplan.sha256
	$(call run_stage,$(TOP_PNR),$(TOP_SETTINGS),flow/scripts/floorplan.tcl,1_floorplan)
$(TOP_PNR)/2_scan.odb: $(TOP_PNR)/2_scan.sha256 | $(TOP_PNR)/1_floorplan.odb
	$(call run_stage,$(TOP_PNR),$(TOP_SETTINGS),flow/scripts/scan.tcl,2_scan)
# The top's spine straps are drawn on the finished grid. The grid is saved
# under its own name first, so that a failed strap stage leaves no 3_pdn.
$(TOP_PNR)/3_pdn.odb: $(TOP_PNR)/3_pdn.sha256 | $(TOP_PNR)/2_scan.odb
	$(call run_stage,$(TOP_PNR),$(TOP_SETTINGS),flow/scripts/pdn.tcl,3_pdn)
	mv $(TOP_PNR)/3_pdn.odb $(TOP_PNR)/3_pdn_grid.odb
	$(call run_stage,$(TOP_PNR),$(TOP_SETTINGS),flow/ere/spine_straps.tcl,3_pdn_straps)
$(TOP_PNR)/4_place.odb: $(TOP_PNR)/4_place.sha256 | $(TOP_PNR)/3_pdn.odb
	$(call run_stage,$(TOP_PNR),$(TOP_SETTINGS),flow/scripts/place.tcl,4_place)

# Clock tree, routing and finish. $(1) is the level, $(2) the name of its
# settings variable and $(3) the GDS of its macros. A level's own eco.sdc,
# where it has one, gives its ECO round the functional constraints with
# repair allowances on top.
define late_stages
build/$(1)/pnr/5_cts.sha256: build/$(1)/pnr/4_place.sha256 content-stamp-force
	$$(call content_stamp,$$< $(FLOW_COMMON) flow/scripts/cts.tcl flow/$(1)/cts.tcl,)
build/$(1)/pnr/6_groute.sha256: build/$(1)/pnr/5_cts.sha256 content-stamp-force
	$$(call content_stamp,$$< $(FLOW_COMMON) flow/scripts/groute.tcl flow/$(1)/place.tcl flow/$(1)/cts.tcl,)
build/$(1)/pnr/7_droute.sha256: build/$(1)/pnr/6_groute.sha256 content-stamp-force
	$$(call content_stamp,$$< $(FLOW_COMMON) flow/scripts/droute.tcl flow/$(1)/place.tcl,)
build/$(1)/pnr/8_eco.sha256: build/$(1)/pnr/7_droute.sha256 content-stamp-force
	$$(call content_stamp,$$< $(FLOW_COMMON) flow/scripts/eco.tcl flow/$(1)/place.tcl flow/$(1)/cts.tcl $(wildcard flow/$(1)/eco.sdc),)
build/$(1)/pnr/final.sha256: build/$(1)/pnr/8_eco.sha256 content-stamp-force
	$$(call content_stamp,$$< $(FLOW_COMMON) flow/scripts/final.tcl $(3),)

build/$(1)/pnr/5_cts.odb: build/$(1)/pnr/5_cts.sha256 | build/$(1)/pnr/4_place.odb
	$$(call run_stage,build/$(1)/pnr,$$($(2)),flow/scripts/cts.tcl,5_cts)
build/$(1)/pnr/6_groute.odb: build/$(1)/pnr/6_groute.sha256 | build/$(1)/pnr/5_cts.odb
	$$(call run_stage,build/$(1)/pnr,$$($(2)),flow/scripts/groute.tcl,6_groute)
build/$(1)/pnr/7_droute.odb: build/$(1)/pnr/7_droute.sha256 | build/$(1)/pnr/6_groute.odb
	$$(call run_stage,build/$(1)/pnr,$$($(2)),flow/scripts/droute.tcl,7_droute)

# The final database, its DEF, netlist and SPEF, and the GDS streamed from
# the DEF with the cells' layouts. The SRAM model ships no layout, so its
# cell stays empty, as in a stock block.
build/$(1)/pnr/8_eco.odb: build/$(1)/pnr/8_eco.sha256 | build/$(1)/pnr/7_droute.odb
	$$(call run_stage,build/$(1)/pnr,$$($(2)) $(if $(wildcard flow/$(1)/eco.sdc),SDC_FILE=flow/$(1)/eco.sdc),flow/scripts/eco.tcl,8_eco)

build/$(1)/pnr/final.odb: build/$(1)/pnr/final.sha256 | build/$(1)/pnr/8_eco.odb
	$$(call run_stage,build/$(1)/pnr,$$($(2)) FINAL_SOURCE=8_eco,flow/scripts/final.tcl,final)
	python3 $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(ASAP7)/KLayout/asap7.lyt \
	  --output build/$(1)/pnr/klayout.lyt --reference-dir build/$(1)/pnr \
	  --lef-files $$(ASAP7)/lef/asap7_tech_1x_201209.lef $$(foreach vt,$$(call flow_flavours,$(1)),$$(ASAP7)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) $(4)
	set -o pipefail; GDS_ALLOW_EMPTY=fakeram7_256x34 klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/pnr/final.def \
	  -rd in_files="$$(foreach vt,$$(call flow_flavours,$(1)),$$(ASAP7)/gds/asap7sc7p5t_28_$$(vt)_220121a.gds) $(3)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=build/$(1)/pnr/final.gds -rd tech_file=build/$(1)/pnr/klayout.lyt \
	  -r $$(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/pnr/logs/gds.log > /dev/null
	@grep -E '^\[(ERROR|WARNING)\]' build/$(1)/pnr/logs/gds.log | head -20 || true
endef
$(eval $(call late_stages,ere_bank,BANK_SETTINGS,,$(ASAP7)/lef/fakeram7_256x34.lef))
$(eval $(call late_stages,ere,TOP_SETTINGS,build/ere_bank/pnr/final.gds,$(BANK_VIEWS)/ere_bank.lef))

# The top's bump feed points for the sign-off drop analysis, from its grid
$(TOP_PNR)/bumps.toml: $(TOP_PNR)/final.odb flow/ere/bumps.tcl
	$(call run_stage,$(TOP_PNR),$(TOP_SETTINGS),flow/ere/bumps.tcl,bumps)

.PHONY: cts-bank route-bank final-bank cts-top route-top final-top
cts-bank: $(BANK_PNR)/5_cts.odb
route-bank: $(BANK_PNR)/7_droute.odb
final-bank: $(BANK_PNR)/final.odb
cts-top: $(TOP_PNR)/5_cts.odb
route-top: $(TOP_PNR)/7_droute.odb
final-top: $(TOP_PNR)/final.odb

# Bank abstract for the top: LEF, and a timing model of the routed bank for
# each corner, each in a session of its own. The models are written from the
# SDC without set_driving_cell, which write_timing_model would count into
# every arc. The typical model serves the top's sign-off.
BANK_VIEW_FILES := $(addprefix $(BANK_VIEWS)/ere_bank,.lef _slow.lib _typical.lib _fast.lib)
abstract-bank: $(BANK_VIEW_FILES)

$(BANK_VIEWS)/abstract.sha256: $(BANK_PNR)/final.sha256 content-stamp-force
	$(call content_stamp,$< flow/scripts/abstract.tcl $(BANK_SDC),)

# A line break, so that each corner's stage keeps recipe lines of its own
define newline


endef

$(BANK_VIEW_FILES) &: $(BANK_VIEWS)/abstract.sha256 | $(BANK_PNR)/final.odb
	@mkdir -p $(BANK_VIEWS)/sdc
	sed '/set_driving_cell/d' constraints/ere_common.sdc > $(BANK_VIEWS)/sdc/ere_common.sdc
	cp constraints/ere_bank_func.sdc $(BANK_VIEWS)/sdc/
	$(foreach corner,slow typical fast,$(call run_stage,$(BANK_PNR),$(BANK_SETTINGS) \
	  TYPICAL_LIBS="$(call flow_libs,ere_bank,TT) $(NLDM)/fakeram7_256x34.lib" \
	  SDC_FILE=$(BANK_VIEWS)/sdc/ere_bank_func.sdc VIEWS_DIR=$(BANK_VIEWS) VIEW_CORNER=$(corner),flow/scripts/abstract.tcl,abstract_$(corner))$(newline))

# Top abstract for chip integration, written the same way from the routed top
TOP_VIEWS := build/ere/views
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/ere,.lef _slow.lib _typical.lib _fast.lib)
abstract-top: $(TOP_VIEW_FILES)

$(TOP_VIEWS)/abstract.sha256: $(TOP_PNR)/final.sha256 content-stamp-force
	$(call content_stamp,$< flow/scripts/abstract.tcl $(TOP_SDC) $(BANK_VIEWS)/ere_bank_typical.lib,)

$(TOP_VIEW_FILES) &: $(TOP_VIEWS)/abstract.sha256 | $(TOP_PNR)/final.odb
	@mkdir -p $(TOP_VIEWS)/sdc
	sed '/set_driving_cell/d' constraints/ere_common.sdc > $(TOP_VIEWS)/sdc/ere_common.sdc
	cp $(filter-out constraints/ere_common.sdc,$(TOP_SDC)) $(TOP_VIEWS)/sdc/
	$(foreach corner,slow typical fast,$(call run_stage,$(TOP_PNR),$(TOP_SETTINGS) \
	  TYPICAL_LIBS="$(call flow_libs,ere,TT) $(BANK_VIEWS)/ere_bank_typical.lib" \
	  SDC_FILE=$(TOP_VIEWS)/sdc/ere_func.sdc VIEWS_DIR=$(TOP_VIEWS) VIEW_CORNER=$(corner),flow/scripts/abstract.tcl,abstract_$(corner))$(newline))

# Reports of the placed database: timing at the slow corner, congestion, pictures
report-bank: $(BANK_PNR)/4_place.odb
	$(call run_stage,$(BANK_PNR),$(BANK_SETTINGS) REPORT_DB=$<,flow/scripts/report.tcl,report)
	$(call run_stage,$(BANK_PNR),$(BANK_SETTINGS) IMAGE_DB=$< QT_QPA_PLATFORM=offscreen,flow/scripts/image.tcl,image)
report-top: $(TOP_PNR)/4_place.odb
	$(call run_stage,$(TOP_PNR),$(TOP_SETTINGS) REPORT_DB=$<,flow/scripts/report.tcl,report)
	$(call run_stage,$(TOP_PNR),$(TOP_SETTINGS) IMAGE_DB=$< QT_QPA_PLATFORM=offscreen,flow/scripts/image.tcl,image)

# Floorplan and scan targets held against the placed databases
check-floorplan: check-floorplan-bank check-floorplan-top
check-floorplan-bank: $(BANK_PNR)/4_place.odb
	CHECK_LEVEL=ere_bank openroad -exit -no_init flow/check_floorplan.tcl
check-floorplan-top: $(TOP_PNR)/4_place.odb
	CHECK_LEVEL=ere openroad -exit -no_init flow/check_floorplan.tcl

# The check must reject a bank with its key SRAM mirrored and off the M4
# tracks, and its clock pin moved to the west edge
test-check-floorplan: $(BANK_PNR)/4_place.odb
	GOOD_DB=$< BAD_DB=$(BANK_PNR)/bad_floorplan.odb openroad -exit -no_init flow/scripts/bad_floorplan.tcl > $(BANK_PNR)/logs/bad_floorplan.log 2>&1
	@status=0; CHECK_LEVEL=ere_bank CHECK_DB=$(BANK_PNR)/bad_floorplan.odb openroad -exit -no_init flow/check_floorplan.tcl \
	  > $(BANK_PNR)/logs/check_bad_floorplan.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL)' $(BANK_PNR)/logs/check_bad_floorplan.log; \
	  test $$status -ne 0 && grep -q '^FAIL ere_bank: SRAM orientations MY R0 MY R0 MY' $(BANK_PNR)/logs/check_bad_floorplan.log \
	    && grep -q '^FAIL ere_bank: SRAM pins on M4 tracks, 79 off' $(BANK_PNR)/logs/check_bad_floorplan.log \
	    && grep -q '^FAIL ere_bank: every signal pin on the north edge core_clk' $(BANK_PNR)/logs/check_bad_floorplan.log
	@echo "test-check-floorplan: the damaged bank failed as it should"

# A script of one's own against a level's settings, to inspect a database
.PHONY: inspect-bank inspect-top
inspect-bank:
	env $(BANK_SETTINGS) openroad -exit -no_init -threads $(FLOW_THREADS) $(SCRIPT)
inspect-top:
	env $(TOP_SETTINGS) openroad -exit -no_init -threads $(FLOW_THREADS) $(SCRIPT)
