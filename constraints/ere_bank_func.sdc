# Bank partition ere_bank, functional mode (ps, fF)

set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(ERE_CONSTRAINTS)]} {
  set constraints_dir $::env(ERE_CONSTRAINTS)
}

# Clock
create_clock -name core_clk -period 1250 [get_ports core_clk]

# Test ports
# The die's test controller holds scan_en low outside test, so the scan muxes
# and the clock gates' test enables stay in their functional state.
set_case_analysis 0 [get_ports scan_en]
# The chain inputs are held low with it, since they matter only in shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

source $constraints_dir/ere_common.sdc

# fakeram7_256x34 has a typical view only, so it takes 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
# Same reason, late side.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

set core [at_mean_arrival core_clk]

# core_clk: update buses from the broadcast register at the top's west end
set update_inputs [get_ports {upd0_valid upd0_key[*] upd0_bucket[*] upd0_grad[*] upd1_valid upd1_key[*] upd1_bucket[*] upd1_grad[*] upd1_first}]
set_input_delay {*}$core -max 650 $update_inputs
set_input_delay {*}$core -min 0 $update_inputs
set_output_delay {*}$core -max 900 [get_ports upd_credit]
set_output_delay {*}$core -min 0 [get_ports upd_credit]

# core_clk: rows into the OR chain and the arbiter at the east end
set_input_delay {*}$core -max 650 [get_ports evt_grant]
set_input_delay {*}$core -min 0 [get_ports evt_grant]
set event_outputs [get_ports {evt_avail evt_key[*] evt_sum[*]}]
set_output_delay {*}$core -max 900 $event_outputs
set_output_delay {*}$core -min 0 $event_outputs

# core_clk: reset, control and error reporting from the top's centre
set control_inputs [get_ports {rst_n ctl_enable ctl_flush ctl_inject_arm ctl_inject_select ctl_inject_sram[*] ctl_inject_bit[*]}]
set_input_delay {*}$core -max 650 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set control_outputs [get_ports {ctl_idle ctl_init_done ctl_flush_done ctl_inject_done ctl_err_valid ctl_err_lost ctl_err_sram[*] ctl_err_bucket[*]}]
set_output_delay {*}$core -max 900 $control_outputs
set_output_delay {*}$core -min 0 $control_outputs

# Test ports
set_output_delay {*}$core 0 [get_ports {scan_out[*]}]
# The chain outputs carry nothing outside shift and nothing observes them.
set_false_path -to [get_ports {scan_out[*]}]
