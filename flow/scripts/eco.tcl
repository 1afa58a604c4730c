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

# Each cell's master, place and connections before any edit. A cell that
# keeps all three keeps its wires.
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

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
  # A port that already has its buffer still needs its hold timed (sign-off
  # of the top: scan_in[2] -12.9 ps at SS)
  set buffered [expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  if {!$buffered} {
    set stem [string map {[ _ ] _} $name]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_FLAVOUR) -net [get_nets [$net getName]] \
      -buffer_name input_${stem}_buffer -net_name ${stem}_buffered
  }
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
  puts "eco: $name [expr {$buffered ? {had its buffer} : {buffered}}], hold timed on $clock"
}

# Reset ports. Each enters its synchronizer's first flop and bypass, and the
# functional constraints give it no hold check, as an asynchronous input. In
# shift the synchronizers are bypassed and the tester drives the reset ports
# on the shift clock, so that flop's hold is timed there (sign-off of the
# top: eg_rst_n -50 ps at SS in shift). It is repaired here against the mean
# arrival of the flop's own clock, as for the chain inputs.
set reset_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set loads [$net getITerms]
  while {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set through {}
    foreach iterm [[[[[lindex $loads 0] getInst] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend through $iterm
      }
    }
    set loads $through
  }
  set flop ""
  foreach iterm $loads {
    if {[regexp {^u_[a-z]+_reset_sync/first} [[$iterm getInst] getName]]} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq ""} continue
  set name [$bterm getName]
  lappend reset_ports $name
  set clock [get_property [lindex [get_property [get_pins [$flop getName]/CLK] clocks] 0] full_name]
  set port [get_ports $name]
  unset_path_exceptions -hold -from $port
  set_input_delay {*}[at_mean_arrival $clock] -min 0 $port
  set_input_delay {*}[at_mean_arrival $clock] -max 0 $port
  puts "eco: $name hold timed on $clock at [$flop getName]"
}

# Hold margins of a level that holds hardened blocks. The full reroute at
# the end of this round moves clock wires too, and the build at a0e8ece lost
# 7.8 ps there on a path that this session had repaired to 8 ps (sign-off
# +0.2 ps, flat timing -0.43 ps at func FF, u_ingress1/input_grad_q[92]). Its
# sign-off read 903 hold endpoints under 12 ps at FF. The core inputs keep
# their total, so only what the route took from them is added here.
set early_inputs [early_input_hold 12]
set hardened [expr {[llength $early_inputs] > 0}]
if {$hardened} {
  set hold_margin 12
  puts "eco: hold repaired to $hold_margin ps"
  set reference [at_mean_arrival core_clk]

  # Input setup margin. The top's sixth sign-off run read -8.1 ps from
  # in1_valid to a clock gate's enable, behind the hold buffers of the line
  # above, where this session had left no endpoint under +13.8 ps. Nets that
  # the repairs touch are only estimated here, and sign-off picks the
  # budgets' reference register again on the rerouted design (5 ps later in
  # that run). The inputs' setup is therefore repaired 40 ps late, as their
  # hold is repaired 40 ps early.
  set port_setup_margin 40
  foreach name $early_inputs {
    set budget [expr {$name eq "eg_credit" ? 625 : 500}]
    set_input_delay {*}$reference -max [expr {$budget + $port_setup_margin}] [get_ports $name]
  }
  puts "eco: [llength $early_inputs] core inputs repaired for setup $port_setup_margin ps late"
}

# Port registers clocked far from their mean. Sign-off holds every register
# on a port path to 5% of the period from the mean arrival at SS. The bank's
# bank_enable sits on the tree of ungated registers ahead of the root clock
# gate, which the tree builder pads with delay buffers to meet the gated
# branches, and it landed 73 ps late. Such a register is moved up its own
# branch, through buffers alone, to the net whose arrival lies nearest the
# mean. The registers are those on the ports' timed paths, as sign-off
# counts them. In the functional mode the reset ports reach the registers
# only through the synchronizers' shift bypass, which case analysis turns
# off, so they are left out. With them the top's set held 1,085 registers,
# against sign-off's 619, and its mean lay 66 ps later.
proc port_registers {block skipped} {
  set registers [dict create]
  set seen [dict create]
  set front {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $name in $skipped} continue
    # Clocks, the scan ports that the functional mode holds, and the APB
    # ports, whose registers have a clock of their own
    if {$name in {core_clk apb_clk} || [regexp {^(scan|apb)_} $name]} continue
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
foreach inst [port_registers $block $reset_ports] {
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

# The arrivals are read before any move, and each register moved loads its
# new net further, so at most four join one net, the latest first. The
# top's first ECO round moved 58 ingress registers onto one clock gate's
# output, where its own estimates put them 50 to 53 ps late, and sign-off
# then read them up to 81 ps from the mean.
set move_limit 4
set moved_onto [dict create]
foreach entry [lsort -real -decreasing -index 1 $arrivals] {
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
  dict incr moved_onto [$best getName]
  if {[dict get $moved_onto [$best getName]] > $move_limit} {
    puts [format "eco: %s stays at %.1f ps, %d registers already moved onto %s" \
      [$inst getName] $arrival $move_limit [$best getName]]
    continue
  }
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

remove_fillers
global_route -start_incremental

# Registers far from their clock leaf. The tree builder left six registers
# of one gated group about 100 um from their leaf buffer, and their clock
# slew was 152 ps at TT (sign-off holds 60). Registers more than 80 um from
# their leaf driver get a buffer of the driver's type at their centre, and
# the leaf's other registers that lie nearer that centre than the driver
# join them. The buffers are added once the incremental global route has
# started, or the new nets get no guide and stay unrouted.
set far_limit [dbu 80]
set far_groups 0
set far_registers {}

# The wire out to the new buffer gets a repeater every 50 um at most. In the
# build at a0e8ece one leaf drove 108 um to such a buffer with a register
# tapped on the way, and both read 90 ps of clock slew at TT.
set repeater_span [dbu 50]

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set location [[$iterm getInst] getLocation]
    set x [expr {$x + [lindex $location 0]}]
    set y [expr {$y + [lindex $location 1]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set origin [[$driver getInst] getLocation]
  set registers {}
  set far {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    lappend registers $iterm
    if {[distance [[$iterm getInst] getLocation] $origin] > $far_limit} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue

  set target [centre $far]
  foreach iterm $registers {
    set location [[$iterm getInst] getLocation]
    if {$iterm ni $far && [distance $location $target] < [distance $location $origin]} {
      lappend far $iterm
    }
  }
  set target [centre $far]
  set name eco_far_clock_$far_groups
  set master [[$driver getInst] getMaster]
  set wire [distance $target $origin]

  set feed $net
  set segments [expr {int(ceil(double($wire) / $repeater_span))}]
  for {set step 1} {$step < $segments} {incr step} {
    set repeater [odb::dbInst_create $block $master ${name}_repeater_$step]
    $repeater setLocation \
      [expr {[lindex $origin 0] + ([lindex $target 0] - [lindex $origin 0]) * $step / $segments}] \
      [expr {[lindex $origin 1] + ([lindex $target 1] - [lindex $origin 1]) * $step / $segments}]
    $repeater setPlacementStatus PLACED
    set repeater_net [odb::dbNet_create $block ${name}_repeater_${step}_net]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $feed
    [$repeater findITerm Y] connect $repeater_net
    set feed $repeater_net
  }

  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$target
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $new_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
    lappend far_registers [$iterm getInst] [micron $wire]
  }
  puts [format "eco: %d registers on %s moved to %s, %.0f um from the leaf, %d repeaters" \
    [llength $far] [$net getName] $name [micron $wire] [expr {$segments - 1}]]
  incr far_groups
}

# Slew and capacitance on extracted wires. The long-wire rule is left out,
# since placement already buffered by length. repair_design passes over a
# net held by case analysis, and the functional constraints hold scan_en,
# so its tree is repaired with the port free (sign-off of the top: 411 ps
# of slew at the clock gates' SE pins behind one buffer).
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 10000

# Drivers near the slew limit. repair_design reads the extracted slews but
# sizes with wire-load estimates, and left a buffer at 333 ps against the
# 320 ps limit. The full reroute below moves wires again, and three buffers
# under the limit before it came out at 323 to 342 ps. A buffer or inverter
# whose net reaches 90% of the limit here is swapped for the next drive up.
# The margin is set on the design for that, and then the library's 320 ps.
set slew_limit_margin 0.9
set_max_transition [expr {$slew_limit_margin * 320}] [current_design]
with_output_to_variable slew_report {report_check_types -max_slew -violators -digits 1}
set_max_transition 320 [current_design]
set drive_steps {BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24} INV {1 2 3 4 5 6 8 11 13}}
set upsized {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin_name]} continue

  # An output port is listed under its own name, so its net's driver is
  # taken (clean build of 520faa0: apb_prdata[8])
  set port [[ord::get_db_block] findBTerm $pin_name]
  if {$port ne "NULL"} {
    set iterm [[$port getNet] getFirstOutput]
  } else {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    if {![$iterm isOutputSignal]} {
      set iterm [[$iterm getNet] getFirstOutput]
    }
  }
  if {$iterm eq "NULL"} continue
  set inst [$iterm getInst]
  if {[$inst getName] in $upsized} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|INV)x([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> kind size suffix]} {
    puts "eco: $pin_name near the slew limit, driver $master left as it is"
    continue
  }
  set steps [dict get $drive_steps $kind]
  set next [lindex $steps [expr {[lsearch -exact $steps $size] + 1}]]
  if {$next eq ""} {
    puts "eco: $pin_name near the slew limit, driver $master is the largest"
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster ${kind}x${next}_$suffix]
  lappend upsized [$inst getName]
  puts "eco: [$inst getName] $master to ${kind}x${next}_$suffix for $pin_name"
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Registers behind a hardened block's outputs. With the 8 ps margin, flat
# timing of both levels' netlists missed hold by 2 ps at four of them (func
# FF), where the block's timing views read it as met. Their hold is raised
# with a buffer at the register's input, a few rounds at most. Raised to
# 14 ps, they read +1 to +3 ps in flat timing of the build at a0e8ece
# (gen_bank[5].u_bank/u_protect/ctl_err_valid to u_core_regs), so 18 ps.
if {$hardened} {
  set block_hold_margin 18
  set block_masters {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && $master ne "fakeram7_256x34" && $master ni $block_masters} {
      lappend block_masters $master
    }
  }
  set block_outputs {}
  foreach master $block_masters {
    lappend block_outputs {*}[get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == output"]
  }
  puts "eco: [llength $block_outputs] outputs of hardened blocks"
  for {set round 0} {$round < 4} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -through $block_outputs \
        -slack_max $block_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_full_name [get_property $path endpoint]]
      if {$pin ni $endpoints} {
        lappend endpoints $pin
      }
    }
    puts "eco: round $round, [llength $endpoints] registers behind block outputs under $block_hold_margin ps of hold"
    if {[llength $endpoints] == 0} break
    set index 0
    foreach pin $endpoints {
      set name eco_block_hold_${round}_$index
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_FLAVOUR) -load_pins [get_pins $pin] \
        -buffer_name $name -net_name ${name}_net
      incr index
    }
  }
}

# Registers on a far clock buffer. The wire to that buffer is not in this
# session's extraction, and sign-off clocked two registers 129 um from
# their leaf about 70 ps later than this session did
# (u_core_regs/event_valid_q[3]: hold -21.7 ps at FF, -32 ps in flat
# timing). Their hold is raised to the margin plus 0.55 ps a micron of that
# wire, the delay that sign-off gave it, with a buffer at a data input each
# round.
set far_delay_per_um 0.55
for {set round 0} {$round < 8} {incr round} {
  set short {}
  foreach {inst wire} $far_registers {
    set target [expr {$hold_margin + $far_delay_per_um * $wire}]
    foreach pin_name {D SI} {
      set pin [get_pins -quiet [$inst getName]/$pin_name]
      if {$pin eq ""} continue
      set path [find_timing_paths -path_delay min -to $pin -group_path_count 1]
      if {[llength $path] == 0} continue
      set slack [get_property $path slack]
      if {$slack < $target} {
        lappend short $pin
        puts [format "eco: round %d, %s hold %.1f ps, raised towards %.1f ps" $round [get_full_name $pin] $slack $target]
      }
    }
  }
  if {[llength $short] == 0} break
  set index 0
  foreach pin $short {
    set name eco_far_hold_${round}_$index
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$::env(PRIMARY_FLAVOUR) -load_pins $pin \
      -buffer_name $name -net_name ${name}_net
    incr index
  }
}

# Setup once more after the hold buffers, which can slow a critical path
# that shares their driver (sign-off of the top: -26.6 ps from
# u_core_regs/addr_q[8] to u_ingress1/ready_q behind four hold buffers). The
# hold buffers stay, and hold is repaired again without breaking setup.
repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
report_setup "after the repairs"
puts "hold, after the repairs:"
report_worst_slack -min -digits 1

# Unchanged cells are locked while the new and resized ones are legalized,
# so that the layout that routed clean changes only where the repairs were
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lrange [dict get $before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place while the rest were legalized"

# Nets of new, resized, moved or rewired cells
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets touched"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt

# Every signal wire goes, and the router starts again from the guides.
# With only the touched nets' wires destroyed, the router read the kept
# wires as conflicts: the bank's first ECO round ended its first pass with
# 1,656,168 violations, and a second try, with its cells locked and the
# chain-input buffers counted as changes, had 1,394,947 by 90% of its first
# pass (run records Bank to GDS and ECO reroute).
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

# A report every fifth pass shows where a slow route is stuck
detailed_route -output_drc $reports/8_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 64 -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [read [open $reports/8_eco_drc.rpt]]]]

# Signal nets with two pins or more and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "eco: $violations routing violations left, [llength $unrouted] nets unrouted"
if {[llength $unrouted] > 0} {
  save_stage 8_eco_failed
  error "signal nets with no wire: [lrange $unrouted 0 9]"
}
save_stage 8_eco
