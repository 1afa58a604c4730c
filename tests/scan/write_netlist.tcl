# Netlist of a placed or final database, for the scan shift simulation
set kit $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram7_256x34.lef
foreach lef [split [string trim [expr {[info exists ::env(SCAN_LEFS)] ? $::env(SCAN_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
puts "netlist: $::env(SCAN_DB) -> $::env(SCAN_NETLIST)"
