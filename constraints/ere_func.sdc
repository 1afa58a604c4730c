# Top level ere, functional mode (ps, fF)

set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(ERE_CONSTRAINTS)]} {
  set constraints_dir $::env(ERE_CONSTRAINTS)
}

# Clocks
create_clock -name core_clk -period 1250 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]

# Test ports
# The die's test controller holds scan_en low outside test, so the scan muxes,
# the reset synchronizer bypasses and the clock gates' test enables stay in
# their functional state.
set_case_analysis 0 [get_ports scan_en]
# The chain inputs are held low with it, since they matter only in shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

source $constraints_dir/ere_common.sdc

set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# core_clk: ingress on the west edge
set ingress_inputs [get_ports {in0_valid in0_key[*] in0_grad[*] in1_valid in1_key[*] in1_grad[*]}]
set_input_delay {*}$core -max 500 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 500 [get_ports {in0_ready in1_ready}]
set_output_delay {*}$core -min 0 [get_ports {in0_ready in1_ready}]

# core_clk: egress on the east edge
set_input_delay {*}$core -max 625 [get_ports eg_credit]
set_input_delay {*}$core -min 0 [get_ports eg_credit]
set egress_outputs [get_ports {eg_valid eg_key[*] eg_sum[*] eg_pkg[*]}]
set_output_delay {*}$core -max 625 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# core_clk: asynchronous resets, which may change at any time
set_input_delay 0 -clock core_clk [get_ports {core_rst_n eg_rst_n}]
# core_rst_n is asynchronous and enters only its ere_reset_sync, whose first
# flop settles within a core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n: no hold check on an asynchronous input.
set_false_path -hold -from [get_ports core_rst_n]
# eg_rst_n comes from the die-to-die adapter at any time and enters only its
# ere_reset_sync.
set_max_delay 1250 -ignore_clock_latency -from [get_ports eg_rst_n]
# eg_rst_n: no hold check on an asynchronous input.
set_false_path -hold -from [get_ports eg_rst_n]

# apb_clk: APB on the south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# apb_clk: asynchronous reset, which may change at any time
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]
# apb_rst_n is asynchronous and enters only its ere_reset_sync, bounded like
# the other resets.
set_max_delay 1250 -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n: no hold check on an asynchronous input.
set_false_path -hold -from [get_ports apb_rst_n]

# Between clocks
source $constraints_dir/ere_crossings.sdc

# Test ports, each chain output against its own clock
source $constraints_dir/ere_chains.sdc
set_output_delay {*}$core 0 [get_ports $core_chain_outputs]
set_output_delay {*}$apb 0 [get_ports {scan_out[3]}]
# The chain outputs carry nothing outside shift and nothing observes them.
set_false_path -to [get_ports {scan_out[*]}]
