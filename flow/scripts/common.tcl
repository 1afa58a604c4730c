# Set-up shared by every stage: views, corners, constraints, don't-use list

set_thread_count $::env(FLOW_THREADS)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set level_dir $::env(LEVEL_DIR)
file mkdir $results $reports

proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# One session per corner where a view is written, both corners otherwise
proc read_timing_views {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    set key [string toupper $corner]_LIBS
    foreach lib $::env($key) {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_constraints {} {
  set ::env(ERE_CONSTRAINTS) [file dirname [file normalize $::env(SDC_FILE)]]
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
}

proc apply_dont_use {} {
  set names {}
  set list_file [open $::env(DONT_USE_FILE)]
  foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend names $line
    }
  }
  close $list_file
  if {[llength $names] == 0} {
    error "empty don't-use list $::env(DONT_USE_FILE)"
  }
  set cells [get_lib_cells -quiet $names]
  set_dont_use $cells
  puts "dont_use: [llength $names] names, [llength $cells] library cells barred"
}

proc load_stage {odb_file {corners {slow fast}}} {
  read_timing_views $corners
  read_db $odb_file
  read_constraints
  apply_dont_use
}

proc save_stage {name} {
  write_db $::results/$name.odb
  puts "saved $::results/$name.odb"
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Standard-cell area in um2, split by kind
proc cell_area_summary {} {
  set summary [dict create logic 0.0 tap 0.0 fill 0.0 macro 0.0 cells 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    set type [$master getType]
    if {[$master isBlock]} {
      dict incr summary macros
      dict set summary macro [expr {[dict get $summary macro] + $area}]
    } elseif {$type eq "CORE_WELLTAP"} {
      dict set summary tap [expr {[dict get $summary tap] + $area}]
    } elseif {[$master isFiller] || $type in {CORE_SPACER CORE_ANTENNACELL}} {
      dict set summary fill [expr {[dict get $summary fill] + $area}]
    } else {
      dict incr summary cells
      dict set summary logic [expr {[dict get $summary logic] + $area}]
    }
  }
  return $summary
}

proc report_utilization {label} {
  set summary [cell_area_summary]
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  set free [expr {$core_area - [dict get $summary macro]}]
  set used [expr {[dict get $summary logic] + [dict get $summary tap]}]
  puts [format "%s: %d cells, %.0f um2 of cells with %.0f um2 of taps, %d macros of %.0f um2, core %.0f um2, utilization %.1f%%" \
    $label [dict get $summary cells] [dict get $summary logic] [dict get $summary tap] \
    [dict get $summary macros] [dict get $summary macro] $core_area [expr {100.0 * $used / $free}]]
}

# Setup is judged at the slow corner, which binds every max path
proc report_setup {label} {
  puts "$label:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}

# Signal layers from M2 up to the level's top layer, with the platform's
# global-route derating
proc set_routing_limits {top_layer} {
  set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
  set_global_routing_layer_adjustment M2-$top_layer 0.25
}

# Core inputs of a level that holds hardened blocks, repaired for hold early.
# Their budgets count from the mean clock arrival over the level's own
# registers, but flat timing of both levels puts that mean up to 24 ps earlier
# (FF) once the blocks' registers count, so the ingress and credit inputs
# missed hold there. Repaired 30 ps early they still missed by 3 ps
# (in0_grad[102]), so the allowance is 40 ps with the stage's own margin of
# 8 ps on top. The clock tree stage takes it while every cell can still move,
# since the ECO round, which keeps cells locked, piled these buffers at the
# west edge and its reroute stalled there. Returns the ports, none if the
# level holds no hardened block.
set input_hold_total 48
proc early_input_hold {hold_margin} {
  set block [ord::get_db_block]
  set hardened 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeram7_256x34"} {
      set hardened 1
    }
  }
  if {!$hardened} {
    return {}
  }
  set inputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [regexp {^(core_clk|apb_clk|scan_|apb_|.*_rst_n$)} $name]} continue
    lappend inputs $name
  }
  set early [expr {$::input_hold_total - $hold_margin}]
  set_input_delay {*}[at_mean_arrival core_clk] -min -$early [get_ports $inputs]
  puts "[llength $inputs] core inputs repaired for hold $early ps early, with the $hold_margin ps margin"
  return $inputs
}
