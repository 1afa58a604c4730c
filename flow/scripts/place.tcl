# Placement: global placement, scan stitching, electrical repair, legalization
source [file dirname [info script]]/common.tcl

load_stage $results/3_pdn.odb
source $level_dir/place.tcl
set_routing_limits $max_routing_layer

set block [ord::get_db_block]

# Port buffers
# buffer_ports skips inputs under case analysis, so the scan inputs get
# theirs by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_FLAVOUR)
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {!([string match scan_in* $name] || $name eq "scan_en") || $net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  set first_load [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] > 1 || ![string match BUF* [$first_load getName]]} {
    set stem [string map {[ _ ] _} $name]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_FLAVOUR) -net [get_nets [$net getName]] \
      -buffer_name input_${stem}_buffer -net_name ${stem}_buffered
  }
}

set placement_modes [expr {$place_routability ? {-timing_driven -routability_driven} : {-timing_driven}}]
global_placement {*}$placement_modes -density $place_density

# Port buffers back at their pins. The placer puts a port's buffer beside
# the port's loads, so where those lie far from the pin the port's driver
# takes the whole wire (sign-off of the top: apb_psel's buffer 170 um from
# its pin, 411 ps of slew at its input). Such a buffer goes to its pin, and
# repair_design then buffers the wire behind it. Within 50 um the port's
# driver sees about a tenth of that wire's delay (the bank's buffers lie
# within 39 um).
set port_buffer_reach [dbu 50]
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  lassign [$buffer getLocation] x y
  if {!$found || abs($x - $pin_x) + abs($y - $pin_y) <= $port_buffer_reach} continue
  set new_x [expr {max([$core xMin], min($pin_x, [$core xMax] - [$master getWidth]))}]
  set new_y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $new_x $new_y
  puts [format "place: buffer of port %s moved %.1f um to its pin" [$bterm getName] \
    [micron [expr {abs($x - $new_x) + abs($y - $new_y)}]]]
}
estimate_parasitics -placement
report_setup "global placement"

# Scan chains by location
proc stitch_chains {chain_plan} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  foreach {clock chains} $chain_plan {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    if {[llength $flops] == 0} {
      error "no scan flops on $clock"
    }

    # A synchronizer's first stage travels with its second, so that its
    # output feeds nothing but the second stage.
    set pairs [dict create]
    foreach inst $flops {
      set module [$inst getModule]
      if {[lindex [split [$module getName] "\$"] 0] eq "ere_sync" && [string match "*first*" [$inst getName]]} {
        foreach other [$module getInsts] {
          if {$other ne $inst && [string match SDFH* [[$other getMaster] getName]]} {
            dict set pairs $other $inst
          }
        }
      }
    }
    set units {}
    foreach inst $flops {
      if {[dict exists $pairs $inst]} continue
      set unit [list $inst]
      dict for {follower leader} $pairs {
        if {$leader eq $inst} {
          lappend unit $follower
        }
      }
      lappend units $unit
    }

    # Equal shares in vertical strips, then down the west half of each strip
    # and up its east half, so that a chain starts and ends near its pins
    set count [llength $chains]
    set by_x [lsort -real -index 1 [lmap unit $units {
      lassign [[lindex $unit 0] getLocation] x y
      list $unit [micron $x] [micron $y]
    }]]
    set share [expr {int(ceil(double([llength $by_x]) / $count))}]
    foreach chain $chains strip_index [lsearch -all $chains *] {
      set strip [lrange $by_x [expr {$strip_index * $share}] [expr {($strip_index + 1) * $share - 1}]]
      set half [expr {[llength $strip] / 2}]
      set west [lrange $strip 0 [expr {$half - 1}]]
      set east [lrange $strip $half end]
      set order [concat [serpentine $west 1] [serpentine $east 0]]
      connect_chain $chain $order $scan_enable
    }
  }
}

# Bands of 5 um, north to south when descending
proc serpentine {entries descending} {
  set band 5.0
  set bands [dict create]
  foreach entry $entries {
    dict lappend bands [expr {int(floor([lindex $entry 2] / $band))}] $entry
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order {*}[lindex $entry 0]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc connect_chain {chain order scan_enable} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_in_$chain]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $scan_enable
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
      [$inst findITerm QN] connect $net
    }
  }

  # The RTL ties the chain outputs low until they are stitched. The chain
  # takes over the input of the port's buffer, or gets a buffer of its own
  # where buffer_ports passed over the constant, and the tie cell goes.
  set port_net [$scan_out getNet]
  set buffer_input NULL
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal]} {
          set buffer_input $pin
        }
      }
    }
  }
  if {$buffer_input ne "NULL"} {
    set old [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net
  } else {
    set old $port_net
    $scan_out disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$::env(PRIMARY_FLAVOUR)] output_scan_out_$chain]
    set port_side [odb::dbNet_create $block scan_out_${chain}_port]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_side
    $scan_out connect $port_side
    lassign [$scan_out getFirstPinLocation] found x y
    set core [$block getCoreArea]
    set master [$buffer getMaster]
    $buffer setLocation [expr {min($x, [$core xMax] - [$master getWidth])}] [expr {min($y, [$core yMax] - [$master getHeight])}]
    $buffer setPlacementStatus PLACED
  }
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $old
  }
  puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

stitch_chains $scan_chains

# Electrical repair, with the don't-use list applied
# The scan enable and chain inputs are freed from their case analysis here,
# so that their nets are buffered for shift, and held again afterwards.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_design
read_constraints
report_setup "after repair_design"

# Setup repair: buffering of the long spine and bank wires, sizing, and SLVT
# where a path needs it, against the placement parasitics
repair_timing -setup -skip_last_gasp -repair_tns 100
report_setup "after repair_timing"

# Legalization
if {[catch {
  detailed_placement
  optimize_mirroring
  check_placement -verbose -report_file_name $reports/4_place_check.rpt
} message]} {
  save_stage 4_place_failed
  error $message
}
estimate_parasitics -placement

# Supply pins of the cells added since the grid
global_connect

report_utilization "placed"
report_setup "placed"
save_stage 4_place
