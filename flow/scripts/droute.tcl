# Detailed route on the global route's guides
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $results/6_groute.odb
source $level_dir/place.tcl
set_routing_limits $max_routing_layer
set_propagated_clock [all_clocks]

# Fill and decap go in ahead of the router, because decap placed beside
# finished wires can break their spacing. Each flavour needs its own, since
# a filler must carry the implant of the cells beside it.
set fill_cells {}
foreach flavour {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

detailed_route -output_drc $reports/7_droute_drc.rpt -output_maze $results/7_maze.log \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/7_antennas.rpt

# Signal nets with two pins or more and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/7_droute_drc.rpt]]]]
puts "routed: $unrouted nets unrouted, $violations violations left"
if {$unrouted > 0} {
  save_stage 7_droute_failed
  error "$unrouted signal nets have no wire"
}
save_stage 7_droute
