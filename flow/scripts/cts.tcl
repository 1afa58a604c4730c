# Clock tree: register tree with the macros hung on its leaves, then setup and hold repair
source [file dirname [info script]]/common.tcl

load_stage $results/4_place.odb
source $level_dir/place.tcl
source $level_dir/cts.tcl
set_routing_limits $max_routing_layer
set block [ord::get_db_block]

# The platform's clock wire is 51 ohm/um, but the tree runs on M4 to M6,
# where M5 has 19.
proc clock_wires {} {
  set_wire_rc -clock -layer M5
}
clock_wires

# SRAM clock pins leave the net for the build. The tree builder would give
# them a macro tree of their own, clocked up to 150 ps apart from the flops
# that talk to them.
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni $detach_masters} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend detached $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $detached] / 2}] macro clock pins detached"

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf $root_buffer -buf_list $tree_buffers

# Each detached pin goes to the nearest leaf of the tree that grew from its
# old net, where the flops around it are clocked. A leaf is a buffer that
# drives a register, reached from the old net through buffers alone, so a
# branch behind another clock gate never serves.
proc tree_leaves {root_net} {
  set leaves {}
  set front [list $root_net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
          set drives_register 1
        }
      }
      if {$drives_register && $net ne $root_net} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

# Each pin gets a buffer of its own beside it, a twin of the nearest leaf
# buffer on that buffer's input net, so that it is clocked at the leaf's
# latency without loading the leaf's flops.
set twins 0
foreach {iterm old_net} $detached {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $old_net] {
    if {[string match clknet_macro_* [$leaf getName]]} continue
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$old_net getName] for [[$iterm getInst] getName]"
  }
  set twin [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$twins]
  set twin_net [odb::dbNet_create $block clknet_macro_$twins]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$best findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  $iterm connect $twin_net
  $twin setLocation $pin_x $pin_y
  $twin setPlacementStatus PLACED
  incr twins
  puts [format "cts: %s/%s on %s, a twin of %s, which lies %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$twin getName] [$best getName] [micron $best_distance]]
}
detailed_placement

# Constraints again with the tree built, so that port budgets count from the
# mean arrival at the registers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
clock_wires
estimate_parasitics -placement
report_clock_skew -digits 1
report_setup "clock tree built"
puts "hold, clock tree built:"
report_worst_slack -min -digits 1
save_stage 5_cts_tree

# Setup first, then hold at both corners with a margin for the flat timing
# of the levels together
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
early_input_hold $hold_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

if {[catch {
  detailed_placement
  optimize_mirroring
  check_placement -verbose -report_file_name $reports/5_cts_check.rpt
} message]} {
  save_stage 5_cts_failed
  error $message
}
estimate_parasitics -placement
global_connect

report_utilization "clock tree"
report_setup "clock tree, after repair"
puts "hold:"
report_worst_slack -min -digits 1
save_stage 5_cts
