# ECO on the routed database: setup and hold repair against extracted
# parasitics, then legalization and a new detailed route on updated guides
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
read_timing_views
read_db $results/7_droute.odb
source $level_dir/place.tcl
source $level_dir/cts.tcl
set_routing_limits $max_routing_layer
set block [ord::get_db_block]

# Extracted parasitics for both corners, read before the constraints
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/7_droute.spef
foreach corner {slow fast} {
  read_spef -corner $corner $results/7_droute.spef
}
read_constraints
apply_dont_use
set_propagated_clock [all_clocks]
report_setup "routed, extracted"
puts "hold, routed, extracted:"
report_worst_slack -min -digits 1

# Chain inputs. Placement buffered the scan_in ports before the chains were
# stitched, when they had no load, so each still meets its first flop with
# no buffer. The functional constraints hold them by case analysis, so no
# stage timed their shift hold either (sign-off of the bank: -86 ps at SS on
# four chains). Each gets its buffer here, and its hold is timed from the
# mean clock arrival with the shift budget's minimum of 0 ps.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[([0-9]+)\]$} $name -> index] || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set stem [string map {[ _ ] _} $name]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_FLAVOUR) -net [get_nets [$net getName]] \
    -buffer_name input_${stem}_buffer -net_name ${stem}_buffered
  set clock core_clk
  dict for {chain_clock chains} $scan_chains {
    if {$index in $chains} {
      set clock $chain_clock
    }
  }
  set port [get_ports $name]
  unset_case_analysis $port
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
  set_input_delay {*}[at_mean_arrival $clock] -max 0 $port
  puts "eco: $name buffered, hold timed on $clock"
}

# Port registers clocked far from their mean. Sign-off holds every register
# on a port path to 5% of the period from the mean arrival at SS. The bank's
# bank_enable sits on the tree of ungated registers ahead of the root clock
# gate, which the tree builder pads with delay buffers to meet the gated
# branches, and it landed 73 ps late. Such a register is moved up its own
# branch, through buffers alone, to the net whose arrival lies nearest the
# mean.
proc port_registers {block} {
  set registers [dict create]
  set seen [dict create]
  set front {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    # Clocks, the scan ports that the functional mode holds, and the APB
    # ports, whose registers have a clock of their own
    if {[$bterm getName] in {core_clk apb_clk} || [regexp {^(scan|apb)_} [$bterm getName]]} continue
    lappend front [list [$bterm getIoType] $net]
  }
  while {[llength $front] > 0} {
    set next {}
    foreach entry $front {
      lassign $entry direction net
      if {[dict exists $seen $direction/[$net getName]]} continue
      dict set seen $direction/[$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set input [$iterm isInputSignal]
        if {($direction eq "INPUT") != $input} continue
        if {[string match ICG* [$master getName]]} continue
        if {[$master isSequential]} {
          dict set registers [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK}} continue
          if {($direction eq "INPUT" && [$other isOutputSignal]) || ($direction ne "INPUT" && [$other isInputSignal])} {
            lappend next [list $direction $other_net]
          }
        }
      }
    }
    set front $next
  }
  return [dict values $registers]
}

set arrivals {}
foreach inst [port_registers $block] {
  set clock_pin [get_pins -quiet [$inst getName]/CLK]
  if {$clock_pin eq ""} continue
  lappend arrivals [list $inst [get_property $clock_pin arrival_max_rise]]
}
set mean 0.0
foreach entry $arrivals {
  set mean [expr {$mean + [lindex $entry 1]}]
}
set mean [expr {$mean / max(1, [llength $arrivals])}]
# Moved from 4% of the period, a margin under the 5% that sign-off holds
set skew_limit [expr {0.04 * 1250}]
puts [format "eco: %d port registers, mean clock arrival %.1f ps" [llength $arrivals] $mean]
foreach entry $arrivals {
  lassign $entry inst arrival
  if {$arrival - $mean <= $skew_limit} continue
  set clock_iterm [$inst findITerm CLK]
  set best [$clock_iterm getNet]
  set best_arrival $arrival
  set driver [[$clock_iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set upstream [[[$driver getInst] findITerm A] getNet]
    set upstream_driver [$upstream getFirstOutput]
    if {$upstream_driver eq "NULL"} break
    set upstream_arrival [get_property [get_pins [[$upstream_driver getInst] getName]/[[$upstream_driver getMTerm] getName]] arrival_max_rise]
    if {abs($upstream_arrival - $mean) < abs($best_arrival - $mean)} {
      set best $upstream
      set best_arrival $upstream_arrival
    }
    set driver $upstream_driver
  }
  set old_net [$clock_iterm getNet]
  if {$best eq $old_net} continue
  $clock_iterm disconnect
  $clock_iterm connect $best
  puts [format "eco: %s clocked from %s, %.1f ps for %.1f ps" [$inst getName] [$best getName] $best_arrival $arrival]

  # A tree buffer left with no load goes, with its net, or the router stops
  # on a driver that no guide reaches
  while {[$old_net getFirstOutput] ne "NULL"} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set buffer [[$old_net getFirstOutput] getInst]
    if {$loads > 0 || ![string match BUF* [[$buffer getMaster] getName]]} break
    set upstream [[$buffer findITerm A] getNet]
    puts "eco: [$buffer getName] drives nothing now and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $old_net
    set old_net $upstream
  }
}

# Where each cell stands before the repairs
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement

# The router redoes only the nets of new, resized or moved cells
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

# Every signal wire goes, and the router starts again from the guides. With
# only the touched nets' wires destroyed, the router read the kept wires as
# conflicts and ended its first pass with 1,656,168 violations and broken
# nets (run record Bank to GDS).
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed"

set fill_cells {}
foreach flavour {L R SL} {
  foreach name {FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

detailed_route -output_drc $reports/8_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/8_eco_drc.rpt]]]]
puts "eco: $violations routing violations left"
save_stage 8_eco
