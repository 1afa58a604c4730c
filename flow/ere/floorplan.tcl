# Top outline: two rows of banks around a horizontal spine, pins by edge

set utilization_limit 0.30
set growth 0.12
set channel 11.52
set keepout_size 25.0
set keepout_position 0.40
set track_use 0.55
set y_grid 2.16
set x_grid 1.728

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      error "macro [$inst getName] is not a bank"
    }
    lappend banks [list $index $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set bank_count [llength $banks]
set columns [expr {($bank_count + 1) / 2}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]

# Spine height from the horizontal tracks that the buses need past the
# keep-out on M4 and M6. Broadcast nets count once, the OR-chained row bus
# once a bit, and the per-bank handshakes once a bank.
set broadcast {}
set row_bus {}
set handshakes 0
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL}} continue
    set bank_pins 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        incr bank_pins
      }
    }
    if {$bank_pins > 1} {
      dict set broadcast [$net getName] 1
    } elseif {[regexp {^evt_(key|sum)} $pin]} {
      dict set row_bus $pin 1
    } elseif {[regexp {^(upd[01]_valid|upd_credit|evt_avail|evt_grant)$} $pin]} {
      incr handshakes
    }
  }
}
set signals [expr {[dict size $broadcast] + [dict size $row_bus] + $handshakes}]
set tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set band [expr {$signals / (2 * $tracks_per_um * $track_use)}]
set spine [expr {ceil(($keepout_size + 2 * $band) / $y_grid) * $y_grid}]

# The core must end on a whole site past the last bank column, so the width
# is rounded up to the grid of sites and tracks
set width [expr {ceil(($columns * $bank_width + ($columns - 1) * $channel) / $x_grid - 1e-6) * $x_grid}]
set height [expr {2 * $bank_height + $spine}]

# The spine must also hold the top's own cells
set final_area [expr {($cell_area + $scan_growth) * (1.0 + $growth)}]
set spine_area [expr {$width * $spine - $keepout_size * $keepout_size}]
if {$final_area > $utilization_limit * $spine_area} {
  error [format "the spine of %.1f um holds %.0f um2 of cells, over %.0f%%" $spine $final_area [expr {100 * $utilization_limit}]]
}
puts [format "top: %d signals past the keep-out need bands of %.1f um, spine %.2f um, outline %.3f x %.3f um, ratio %.2f, spine utilization %.0f%%" \
  $signals $band $spine $width $height [expr {$width / $height}] [expr {100 * $final_area / $spine_area}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Banks: south row R0 with pins north, north row MX with pins south
set spine_bottom $bank_height
set spine_top [expr {$bank_height + $spine}]
foreach bank $banks index [lsearch -all $banks *] {
  set column [expr {$index % $columns}]
  set x [expr {$column * ($bank_width + $channel)}]
  if {$index < $columns} {
    place_macro -macro_name [$bank getName] -location [list $x 0] -orientation R0
  } else {
    place_macro -macro_name [$bank getName] -location [list $x $spine_top] -orientation MX
  }
  $bank setPlacementStatus FIRM
}

# Keep-out for the process and thermal monitor, open to M8 and M9 above
set keepout_x [expr {$keepout_position * $width - $keepout_size / 2}]
set keepout_y [expr {$height / 2 - $keepout_size / 2}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
create_blockage -region $keepout
set tech [$db getTech]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}[lmap value $keepout {dbu $value}]
}

# Rows end at the keep-out, whose rails could not reach the grid
set keepout_dbu [lmap value $keepout {dbu $value}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_dbu 1] || [$box yMin] >= [lindex $keepout_dbu 3]} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x0 y0
  set name [$row getName]
  set orient [$row getOrient]
  set sites [$row getSiteCount]
  odb::dbRow_destroy $row
  set west_sites [expr {([lindex $keepout_dbu 0] - $x0) / $site_width}]
  set east_start [expr {$x0 + int(ceil(double([lindex $keepout_dbu 2] - $x0) / $site_width)) * $site_width}]
  set east_sites [expr {$sites - ($east_start - $x0) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $x0 $y0 $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $site $east_start $y0 $orient HORIZONTAL $east_sites $site_width
}

# Rows stay in the spine only: the channels are narrower than a tapped row
set row_halo_x 0.3
set row_halo_y 0.54
set row_min_width 14.0

# Pins: ingress west and egress east within the spine, the rest south in the
# channels, where they come up to the spine
proc place_edge_pins {names edge low high layers} {
  set tracks {M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}
  set layer_index 0
  set layer [lindex $layers 0]
  set position $low
  foreach name $names {
    lassign [dict get $tracks $layer] offset track wire
    set position [expr {$offset + ceil(($position - $offset) / $track - 1e-6) * $track}]
    if {$position > $high} {
      incr layer_index
      if {$layer_index >= [llength $layers]} {
        error "no room for the pins on the $edge edge between $low and $high um"
      }
      set layer [lindex $layers $layer_index]
      lassign [dict get $tracks $layer] offset track wire
      set position [expr {$offset + ceil(($low - $offset) / $track - 1e-6) * $track}]
    }
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list $::width $position]}
      south {set location [list $position 0]}
    }
    set size [expr {$edge eq "south" ? [list $wire 0.192] : [list 0.192 $wire]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + 2 * $track}]
  }
}

# Channel c lies east of bank column c. A bank's chains take the channel
# beside its column on the side of the nearer die edge, and the rest of the
# south pins the channel nearest the middle.
set channels [expr {$columns - 1}]
set centre_channel [expr {$channels / 2}]
set south [dict create]
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^in[01]_} $name]} {
    lappend west $name
  } elseif {[regexp {^eg_} $name]} {
    lappend east $name
  } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain] && $chain >= 4} {
    set column [expr {(($chain - 4) / 4) % $columns}]
    if {2 * $column < $columns} {
      dict lappend south [expr {max($column - 1, 0)}] $name
    } else {
      dict lappend south [expr {min($column, $channels - 1)}] $name
    }
  } else {
    dict lappend south centre $name
  }
}
set spine_margin 2.0
foreach {edge names} [list west $west east $east] {
  set names [lsort -dictionary $names]
  set span [expr {[llength $names] * 0.096}]
  set low [expr {($spine_bottom + $spine_top - $span) / 2}]
  place_edge_pins $names $edge [expr {max($low, $spine_bottom + $spine_margin)}] [expr {$spine_top - $spine_margin}] {M4 M6}
}
for {set channel_index 0} {$channel_index < $channels} {incr channel_index} {
  set names {}
  if {$channel_index == $centre_channel} {
    set names [lsort -dictionary [dict get $south centre]]
  }
  if {[dict exists $south $channel_index]} {
    lappend names {*}[lsort -dictionary [dict get $south $channel_index]]
  }
  set low [expr {($channel_index + 1) * $bank_width + $channel_index * $channel + 0.5}]
  place_edge_pins $names south $low [expr {$low + $channel - 1.0}] {M5 M7}
}
