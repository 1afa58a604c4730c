# Placed-stage reports: setup at the slow corner, worst paths, congestion
source [file dirname [info script]]/common.tcl

load_stage $::env(REPORT_DB) slow
source $level_dir/place.tcl
set_routing_limits $max_routing_layer
estimate_parasitics -placement

report_utilization "placed"
set flavours [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
puts "flavours: $flavours"
report_setup "placed, slow corner"

set path_report $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $path_report
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 >> $path_report
puts "worst paths in $path_report"

# Congestion from a global route that is kept out of the database
global_route -verbose -allow_congestion -congestion_iterations 5 -congestion_report_file $reports/congestion.rpt
