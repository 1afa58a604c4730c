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

# Input slew limit. The model carries none, so the top's repair and
# sign-off let 711 bank inputs reach 321 to 775 ps on the broadcast wires.
# Every input enters a port buffer, whose library limit is 320 ps.
set model_file [open $views/${design}_$corner.lib]
set model [read $model_file]
close $model_file
if {![regexp {time_unit\s*:\s*"1ps"} $model]} {
  error "timing model not in ps"
}
set limited [regsub -all {(\n\s*)direction : input;} $model "&\\1max_transition : 320;"]
set model_file [open $views/${design}_$corner.lib w]
puts -nonewline $model_file $limited
close $model_file
puts "abstract: input slew limit of 320 ps on [regexp -all {max_transition : 320;} $limited] pins and buses"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
