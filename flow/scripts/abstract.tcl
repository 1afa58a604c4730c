# Abstract of the placed bank for the top: LEF, and the timing model of one corner
source [file dirname [info script]]/common.tcl

set corner $::env(VIEW_CORNER)
load_stage $results/4_place.odb [list $corner]
estimate_parasitics -placement

# The model carries no source latency, since the top's tree supplies it
set_clock_latency -source 0 [all_clocks]
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
