# Abstract of the routed bank for the top: LEF, and the timing model of one corner
source [file dirname [info script]]/common.tcl

# One corner a session, with the extracted parasitics read before the
# constraints, whose port budgets count from the clock arrival
set corner $::env(VIEW_CORNER)
read_timing_views [list $corner]
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The model carries no source latency, since the top's tree supplies it
set_clock_latency -source 0 [all_clocks]
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
