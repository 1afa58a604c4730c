# Netlist and placement parasitics of a placed database, for flat timing before the final files exist

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(DEV_DB)

# Cells without logic, as the final netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(DEV_NETLIST)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(DEV_SPEF)
puts "dev inputs: [file tail $::env(DEV_NETLIST)] and [file tail $::env(DEV_SPEF)] from [file tail $::env(DEV_DB)]"
