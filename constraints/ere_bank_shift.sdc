# Bank partition ere_bank, scan shift (ps, fF)

set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(ERE_CONSTRAINTS)]} {
  set constraints_dir $::env(ERE_CONSTRAINTS)
}

# Clock
create_clock -name core_clk -period 10000 [get_ports core_clk]

# Test ports
# The tester holds scan_en high for the whole shift, so every flop takes its
# scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/ere_common.sdc

# fakeram7_256x34 has a typical view only, so it takes 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
# Same reason, late side.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# core_clk: every port at the tester's budget
set core [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
