# ORFS set-up of the bank partition ere_bank

ERE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = ere_bank
export DESIGN_NICKNAME = ere_bank
export WORK_HOME = $(ERE_ROOT)/build/ere_bank

# Sources and constraints
export VERILOG_FILES = $(addprefix $(ERE_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ERE_ROOT)/designs/ere_bank.json))
export SDC_FILE = $(ERE_ROOT)/constraints/ere_bank_func.sdc
export ERE_CONSTRAINTS = $(ERE_ROOT)/constraints

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Flavours: the first gives the flops, clock buffers, ties and fill. SLVT is
# left out of synthesis, so that timing repair places it only where a path
# needs it, within the 35% bar.
export ASAP7_USE_VT = LVT RVT

# Corners: WC for synthesis, SS and FF for the later stages, whose lists hold
# the SLVT views too
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) $(ADDITIONAL_LIBS)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Source locations are dropped before mapping, since they steered ABC: a
# shifted line or a checkout in another folder gave other cells
export SYNTH_REPEATABLE_BUILD = 1
export SYNTH_SCRIPT = $(ERE_ROOT)/flow/synth/synth.tcl
# dfflibmap reads one Liberty file, so flops come from the first flavour's
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export ABC_CLOCK_PERIOD_IN_PS = 1250
# Only ORFS's ABC run maps logic, with its speed script against the period
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
# The stock adder map places HAxp5, which the don't-use list does not reach,
# so ABC maps the adders.
export ADDER_MAP_FILE :=
