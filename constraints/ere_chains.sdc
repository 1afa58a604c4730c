# Top-level scan chains by clock: chain 3 belongs to apb_clk, every other chain to core_clk

set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  if {$chain != 3} {
    lappend core_chain_inputs "scan_in\[$chain\]"
    lappend core_chain_outputs "scan_out\[$chain\]"
  }
}
