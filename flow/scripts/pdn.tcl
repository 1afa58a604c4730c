# Power grid
source [file dirname [info script]]/common.tcl

load_stage $results/2_scan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $level_dir/pdn.tcl
pdngen -failed_via_report $reports/grid_vias.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports/grid_$net.rpt
}
save_stage 3_pdn
