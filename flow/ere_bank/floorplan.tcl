# Bank outline, SRAM row and pin plan, drawn in the R0 view (pins north)

set utilization 0.54
set growth 0.12
set channel_min 5.0
set margin 0.54
set x_grid 1.728
set y_grid 2.16

# The top's plan that the bank's shape serves: three columns of banks (six) with
# 11.52 um channels around a spine of about 60 um, at 1.6:1
set top_columns 3
set top_channel 11.52
set top_spine 60.48
set top_ratio 1.6

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 9} {
  error "expected nine SRAMs, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [micron [$sram_master getWidth]]
set sram_height [micron [$sram_master getHeight]]

# Nine SRAMs in a row: four facing pairs and the key SRAM, with a pin channel
# for each pair and one for the key SRAM, on the placement grid
set site 0.054
set gaps {0 1 0 1 1 0 1 0 1}
proc sram_row_end {sram_width channel} {
  set x 0.0
  set origins {}
  foreach gap $::gaps {
    set x [expr {ceil(($x + $gap * $channel) / $::site - 1e-6) * $::site}]
    lappend origins $x
    set x [expr {$x + $sram_width}]
  }
  return [list $x $origins]
}

# Cell area after scan, tree and repair at the target utilization sets the
# core area. The width is the SRAM row's at least, and wider where the top
# would otherwise fall short of its ratio.
set final_area [expr {($cell_area + $scan_growth) * (1.0 + $growth)}]
set core_area [expr {$final_area / $utilization + 9 * $sram_width * $sram_height}]
set width [expr {ceil([lindex [sram_row_end $sram_width $channel_min] 0] / $x_grid) * $x_grid}]
while 1 {
  set height [expr {ceil(($core_area / $width + 2 * $margin) / $y_grid) * $y_grid}]
  set ratio [expr {($top_columns * $width + ($top_columns - 1) * $top_channel) / (2 * $height + $top_spine)}]
  if {$ratio >= $top_ratio} break
  set width [expr {$width + $x_grid}]
}

# Where the width leaves rows of 14 um or more at both ends of the SRAM row,
# after the 0.3 um halo, the channels stay at their minimum and the ends take
# logic. Otherwise the channels take the extra width.
set side [expr {floor(($width - [lindex [sram_row_end $sram_width $channel_min] 0]) / 2 / $site) * $site}]
if {$side >= 14.3} {
  set channel $channel_min
  set origins [lmap x [lindex [sram_row_end $sram_width $channel] 1] {expr {$x + $side}}]
} else {
  set channel [expr {($width - 9 * $sram_width) / 5.0}]
  while {[lindex [sram_row_end $sram_width $channel] 0] > $width} {
    set channel [expr {$channel - $site}]
  }
  set origins [lindex [sram_row_end $sram_width $channel] 1]
}
puts [format "bank: %.0f um2 of cells expected after repair, core %.3f x %.3f um, SRAM channels %.2f um, top ratio %.2f" \
  $final_area $width $height $channel $ratio]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list 0 $margin $width [expr {$height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# SRAM row: key SRAM in the middle, lanes in order around it
set order {}
foreach inst $srams {
  set name [$inst getName]
  if {[regexp {gen_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
    lappend order [list $lane $inst]
  } elseif {[string match "*u_key_sram*" $name]} {
    set key_sram $inst
  } else {
    error "SRAM $name is neither the key SRAM nor a lane SRAM"
  }
}
set order [lmap entry [lsort -integer -index 0 $order] {lindex $entry 1}]
set order [linsert $order 4 $key_sram]

# West to east: MY with pins east, channel, R0 with pins west, then backs abut.
# The key SRAM is R0 with its own channel on the west. place_macro lifts each
# SRAM from the core's edge onto the M4 track grid, 36 nm up, because its
# pins are M4 squares of one track's width. Off the grid, every pin was half
# covered by the nearest track and could be reached only by an off-track
# wire, and the detailed router failed at them (run record Bank to GDS).
# Its overlap check counts the SRAM's own old location, so it is switched
# off; the row cannot overlap by construction.
set column_centres {}
foreach inst $order gap $gaps x $origins position {0 1 2 3 4 5 6 7 8} {
  place_macro -macro_name [$inst getName] -location [list $x $margin] \
    -orientation [expr {$gap ? "R0" : "MY"}] -allow_overlap
  $inst setPlacementStatus FIRM
  if {$position == 4} {
    set key_centre [expr {$x + $sram_width / 2}]
  } else {
    lappend column_centres [expr {$x + $sram_width / 2}]
  }
}

set row_halo_x 0.3
set row_halo_y 1.08
# No rows in the SRAM channels, which carry the pins' wiring out to the
# logic above the SRAMs
set row_min_width 6.0

# Pins, all on the north edge on M5, bus bits in order. Each lane's gradient
# and sum bits sit over its SRAM; keys, buckets, control, clock and scan sit
# over the key SRAM.
set pin_pitch 0.096
set groups {}
for {set lane 0} {$lane < 8} {incr lane} {
  set names {}
  foreach bus {upd0_grad upd1_grad} {
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
      lappend names "$bus\[$bit\]"
    }
  }
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend names "evt_sum\[$bit\]"
  }
  lappend groups [list [lindex $column_centres $lane] $names]
}
set lane_pins [concat {*}[lmap group $groups {lindex $group 1}]]
set shared {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name ni $lane_pins} {
    lappend shared $name
  }
}
set shared [lsort -dictionary $shared]
lappend groups [list $key_centre $shared]

# Spread the groups along the edge without overlap
set spans {}
foreach group [lsort -real -index 0 $groups] {
  lassign $group centre names
  set span [expr {[llength $names] * $pin_pitch}]
  lappend spans [list [expr {$centre - $span / 2}] $span $names]
}
set edge 1.0
set placed {}
foreach entry $spans {
  lassign $entry start span names
  set start [expr {max($start, $edge)}]
  lappend placed [list $start $span $names]
  set edge [expr {$start + $span + $pin_pitch}]
}
if {$edge > $width - 1.0} {
  error "pins need [format %.1f $edge] um of the [format %.1f $width] um edge"
}
set m5_offset 0.012
set m5_pitch 0.048
foreach entry $placed {
  lassign $entry start span names
  set x [expr {$m5_offset + ceil(($start - $m5_offset) / $m5_pitch) * $m5_pitch}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
}
