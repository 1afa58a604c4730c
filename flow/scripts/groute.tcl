# Global route, then repair against its parasitics
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $results/5_cts.odb
source $level_dir/place.tcl
source $level_dir/cts.tcl
set_routing_limits $max_routing_layer
set_propagated_clock [all_clocks]

pin_access
global_route -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
report_setup "global route"

# Repairs, each followed by legalization and an incremental route of the
# nets that moved
proc reroute_moved {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/6_congestion_incremental.rpt
  estimate_parasitics -global_routing
}

# Slew is held 20% under its limit here. The long spine nets read up to 9%
# more on their extracted wires than on these estimates, and the top's
# sign-off found 18 of them over (347 ps at most 320).
repair_design -slew_margin 20
reroute_moved
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
reroute_moved
early_input_hold $hold_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
reroute_moved

check_placement -verbose -report_file_name $reports/6_groute_check.rpt
global_connect
report_utilization "global route"
report_setup "global route, after repair"
puts "hold:"
report_worst_slack -min -digits 1
save_stage 6_groute
