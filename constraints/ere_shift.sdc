# Top level ere, scan shift (ps, fF)

set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(ERE_CONSTRAINTS)]} {
  set constraints_dir $::env(ERE_CONSTRAINTS)
}

# Clocks: the tester shifts both domains at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Test ports
# The tester holds scan_en high for the whole shift, so every flop takes its
# scan input, every clock gate is open and the reset ports act directly.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/ere_common.sdc

set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

source $constraints_dir/ere_chains.sdc

# core_clk: ingress, egress, resets, scan enable and core chains
set core_inputs [get_ports [concat {in0_valid in0_key[*] in0_grad[*] in1_valid in1_key[*] in1_grad[*]} \
  {eg_credit core_rst_n eg_rst_n scan_en} $core_chain_inputs]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [concat {in0_ready in1_ready eg_valid eg_key[*] eg_sum[*] eg_pkg[*]} $core_chain_outputs]]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# apb_clk: APB, its reset and chain 3
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_rst_n scan_in[3]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq scan_out[3]}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Between clocks
source $constraints_dir/ere_crossings.sdc
