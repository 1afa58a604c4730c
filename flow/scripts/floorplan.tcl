# Floorplan: outline from the measured cell area, macros, pins, blockages, taps
source [file dirname [info script]]/common.tcl

read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints
apply_dont_use

set block [ord::get_db_block]
set db [ord::get_db]

# Measured area and the growth that scan will add
set synthesized [cell_area_summary]
set scan_growth 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_growth [expr {$scan_growth + [micron [expr {[$twin getWidth] - [$master getWidth]}]] * [micron [$master getHeight]]}]
    incr scan_flops
  }
}
set cell_area [dict get $synthesized logic]
puts [format "synthesized: %d cells, %.1f um2; %d flops add %.1f um2 as scan flops; %d macros, %.1f um2" \
  [dict get $synthesized cells] $cell_area $scan_flops $scan_growth \
  [dict get $synthesized macros] [dict get $synthesized macro]]

# Outline, macros, pins and blockages of this level
source $level_dir/floorplan.tcl

# Rows and taps, with the level's halo and shortest row
cut_rows -halo_width_x $row_halo_x -halo_width_y $row_halo_y -row_min_width $row_min_width
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

# Tie cells
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
  set tie [lindex [get_lib_cells */${cell}_ASAP7_75t_$::env(PRIMARY_FLAVOUR)] 0]
  repair_tie_fanout -separation 1.0 [get_name [get_property $tie library]]/[get_name $tie]/$port
}

report_utilization "floorplan"
save_stage 1_floorplan
