# Floorplan and scan targets, checked on the placed databases and the flow's settings
# Run from the project's root, one level a session:
#   CHECK_LEVEL=ere_bank openroad -exit -no_init flow/check_floorplan.tcl
# CHECK_DB names another database than the level's 4_place.odb.

set failures 0
set checks 0

proc verdict {ok message} {
  incr ::checks
  if {$ok} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr ::failures
  }
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc setting {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^set $name (.*)\$" $text -> value]} {
    error "$file sets no $name"
  }
  return [string trim $value]
}

proc base_name {inst} {
  return [lindex [split [[$inst getModule] getName] "\$"] 0]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net seen through repeaters: scan inputs, other pins and ports
proc loads_through_repeaters {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[loads_through_repeaters $next]
      }
    } else {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list bterm $bterm]
    }
  }
  return $loads
}

# The port behind a net, through repeaters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[input_iterm $driver] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc check_utilization {level target} {
  set block [ord::get_db_block]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {[micron [$core dx]] * [micron [$core dy]] - $macros}]
  set utilization [expr {100.0 * $cells / $free}]
  # Before the clock tree and hold repair the placed figure sits below the
  # target by the planned growth of at most 25%.
  verdict [expr {$utilization <= $target + 1.0 && $utilization >= $target / 1.25}] \
    [format "%s: placed utilization %.1f%% for a final %.0f%% (cells and taps over the core less macros)" $level $utilization $target]
}

proc check_layers {level signal_top supply_layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top_number [[$tech findLayer $signal_top] getRoutingLevel]
  set setting [setting flow/$level/place.tcl max_routing_layer]
  verdict [expr {$setting eq $signal_top}] "$level: signals routed up to $setting (planned $signal_top)"
  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
          lappend high [$bterm getName]
        }
      }
    }
  }
  verdict [expr {[llength $high] == 0}] "$level: no signal pin above $signal_top [lrange $high 0 4]"
  foreach net_name {VDD VSS} {
    set layers [dict create]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      verdict 0 "$level: supply net $net_name exists"
      continue
    }
    # Straps and rails. The pads of via stacks, at most 1.6 um long, are left out.
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && max([$box getDX], [$box getDY]) > 2 * [$block getDbUnitsPerMicron]} {
          dict set layers [[$box getTechLayer] getName] 1
        }
      }
    }
    set found [lsort [dict keys $layers]]
    verdict [expr {$found eq [lsort $supply_layers]}] "$level: $net_name wires on $found (planned $supply_layers)"
  }
}

# Every flop but the reset synchronizers' is a scan flop, every clock gate's
# SE comes from scan_en, and the chains run from scan_in to scan_out in one
# clock domain each and end on no synchronizer's first stage
proc check_scan {level chain_count domains} {
  set block [ord::get_db_block]
  set plain {}
  set flops {}
  set gates_off {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {[string match ICG* [$master getName]]} {
      if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
        lappend gates_off [$inst getName]
      }
    } elseif {[is_scan_flop $inst]} {
      dict set flops $inst 1
    } elseif {[base_name $inst] ne "ere_reset_sync"} {
      lappend plain [$inst getName]
    }
  }
  verdict [expr {[llength $plain] == 0}] "$level: every flop outside the reset synchronizers is a scan flop [lrange $plain 0 4]"
  verdict [expr {[llength $gates_off] == 0}] "$level: every clock gate's SE is on scan_en [lrange $gates_off 0 4]"

  set chained 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set members {}
    set end ""
    set problem ""
    while {$net ne "NULL" && $problem eq ""} {
      set loads [loads_through_repeaters $net]
      set next {}
      foreach load $loads {
        lassign $load kind term
        if {$kind eq "bterm" && [$term getName] eq "scan_out\[$chain\]"} {
          set end [$term getName]
        } elseif {$kind eq "iterm" && [[$term getMTerm] getName] eq "SI"} {
          lappend next [$term getInst]
        }
      }
      if {$end ne ""} break
      if {[llength $next] != 1} {
        set problem "a chain net with [llength $next] scan inputs"
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $members $inst] || ![dict exists $flops $inst]} {
        set problem "a loop or a flop outside the scan set at [$inst getName]"
        break
      }
      dict set members $inst 1
      set net [[$inst findITerm QN] getNet]
    }
    set order [dict keys $members]
    if {$problem eq "" && $end eq ""} {
      set problem "no path to scan_out\[$chain\]"
    }
    verdict [expr {$problem eq "" && [llength $order] > 0}] "$level: chain $chain runs from scan_in to scan_out through [llength $order] flops $problem"
    incr chained [llength $order]
    if {[llength $order] == 0} continue

    set clocks [dict create]
    foreach inst $order {
      dict set clocks [source_port [[$inst findITerm CLK] getNet]] 1
    }
    set expected [dict get $domains $chain]
    verdict [expr {[dict keys $clocks] eq [list $expected]}] "$level: chain $chain is clocked by [dict keys $clocks] alone (planned $expected)"
    set last [lindex $order end]
    verdict [expr {!([base_name $last] eq "ere_sync" && [string match *first* [$last getName]])}] \
      "$level: chain $chain ends on [$last getName], no synchronizer's first stage"
  }
  verdict [expr {$chained == [dict size $flops]}] "$level: [dict size $flops] scan flops, $chained of them in the chains"
}

proc check_bank {db_file} {
  set block [ord::get_db_block]
  check_utilization ere_bank 54
  verdict [expr {[setting flow/ere_bank/floorplan.tcl utilization] == 0.54}] "ere_bank: floorplan utilization setting is 0.54"

  # SRAMs in one row along the south edge, facing pairs around the key SRAM
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      lappend srams [list [micron $x] [micron $y] $inst]
    }
  }
  set srams [lsort -real -index 0 $srams]
  verdict [expr {[llength $srams] == 9}] "ere_bank: nine SRAMs"
  set core_bottom [micron [[$block getCoreArea] yMin]]
  set names {}
  set orients {}
  set rows {}
  foreach entry $srams {
    lassign $entry x y inst
    lappend rows [expr {$y - $core_bottom > -0.001 && $y - $core_bottom < 0.05}]
    lappend orients [$inst getOrient]
    set name [$inst getName]
    if {[regexp {gen_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
      lappend names $lane
    } elseif {[string match *u_key_sram* $name]} {
      lappend names key
    } else {
      lappend names ?
    }
  }
  verdict [expr {[lsearch -all $rows 0] eq ""}] "ere_bank: SRAMs on the south edge of the core"

  # Every SRAM pin centred on an M4 track
  set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set off_track {}
  foreach entry $srams {
    set inst [lindex $entry 2]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[lsearch -exact -integer -sorted $m4_tracks $centre] < 0} {
        lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  verdict [expr {[llength $off_track] == 0}] "ere_bank: SRAM pins on M4 tracks, [llength $off_track] off [lrange $off_track 0 2]"
  verdict [expr {$names eq {0 1 2 3 key 4 5 6 7}}] "ere_bank: SRAM order west to east $names"
  verdict [expr {$orients eq {MY R0 MY R0 R0 MY R0 MY R0}}] "ere_bank: SRAM orientations $orients (facing pairs, key SRAM R0)"
  set channels {}
  foreach {west east} {0 1 2 3 3 4 5 6 7 8} {
    set west_inst [lindex $srams $west 2]
    set east_inst [lindex $srams $east 2]
    lappend channels [format %.2f [micron [expr {[[$east_inst getBBox] xMin] - [[$west_inst getBBox] xMax]}]]]
  }
  set channel_ok 1
  foreach channel $channels {
    if {$channel < 4.0 || $channel > 10.0} {
      set channel_ok 0
    }
  }
  verdict $channel_ok "ere_bank: SRAM pin channels of $channels um (4 to 10)"

  # Pins on the edge that faces the spine in the R0 view
  set die [$block getDieArea]
  set off_edge {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
      if {[[$pin getBBox] yMax] != [$die yMax]} {
        lappend off_edge [$bterm getName]
      }
    }
  }
  verdict [expr {[llength $off_edge] == 0}] "ere_bank: every signal pin on the north edge [lrange $off_edge 0 4]"

  check_layers ere_bank M6 {M1 M2 M5 M6}
  check_scan ere_bank 4 {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
}

# A 25 x 25 um box centred within half a micron of (x, y)
proc is_keepout {box x y} {
  set width [micron [expr {[$box xMax] - [$box xMin]}]]
  set height [micron [expr {[$box yMax] - [$box yMin]}]]
  set centre_x [micron [expr {([$box xMax] + [$box xMin]) / 2}]]
  set centre_y [micron [expr {([$box yMax] + [$box yMin]) / 2}]]
  return [expr {abs($width - 25) < 0.1 && abs($height - 25) < 0.1 && abs($centre_x - $x) < 0.5 && abs($centre_y - $y) < 0.5}]
}

proc check_top {db_file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [micron [$die dx]]
  set height [micron [$die dy]]
  set ratio [expr {$width / $height}]
  verdict [expr {abs($ratio - 1.6) <= 0.1}] [format "ere: outline %.1f x %.1f um, ratio %.2f (1.6)" $width $height $ratio]

  # Banks: south row R0, north row MX, channels of 12 um at most
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {gen_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      lappend banks [list $index $inst]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  set columns [expr {([llength $banks] + 1) / 2}]
  set wrong {}
  set rows [dict create]
  foreach entry $banks {
    lassign $entry index inst
    set south [expr {$index < $columns}]
    set expected [expr {$south ? "R0" : "MX"}]
    set box [$inst getBBox]
    set at_edge [expr {$south ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
    if {[$inst getOrient] ne $expected || !$at_edge} {
      lappend wrong "$index:[$inst getOrient]"
    }
    dict lappend rows $south [list [micron [$box xMin]] [micron [$box xMax]]]
  }
  verdict [expr {[llength $wrong] == 0 && [llength $banks] > 0}] "ere: [llength $banks] banks, south row R0 and north row MX on their edges $wrong"
  set gaps {}
  dict for {south spans} $rows {
    set spans [lsort -real -index 0 $spans]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lappend gaps [format %.2f [expr {[lindex $spans $i 0] - [lindex $spans [expr {$i - 1}] 1]}]]
    }
  }
  set gap_ok [expr {[llength $gaps] > 0}]
  foreach gap $gaps {
    if {$gap < 0 || $gap > 12.0} {
      set gap_ok 0
    }
  }
  verdict $gap_ok "ere: channels between banks $gaps um (12 at most)"

  # Keep-out on the midline, centred at 40% of the width
  set x [expr {0.4 * $width}]
  set y [expr {$height / 2}]
  set placement 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [is_keepout $box $x $y]} {
      set placement 1
    }
  }
  verdict $placement [format "ere: 25 x 25 um placement blockage centred at (%.1f, %.1f)" $x $y]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[is_keepout $box $x $y]} {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  verdict [expr {[lsort $layers] eq {M1 M2 M3 M4 M5 M6 M7}}] "ere: keep-out routing blockages on [lsort $layers] (M1 to M7)"

  # Pins by edge
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[regexp {^in[01]_} $name]} {
      set edge west
    } elseif {[regexp {^eg_} $name]} {
      set edge east
    } elseif {[regexp {^(apb_|scan_|core_clk|core_rst_n)} $name]} {
      set edge south
    } else {
      set edge unplanned
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set found [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
      if {$found ne $edge} {
        lappend wrong "$name:$found"
      }
    }
  }
  verdict [expr {[llength $wrong] == 0}] "ere: ingress pins west, egress east, APB, scan, clocks and resets south [lrange $wrong 0 5]"

  # M7 carries supply straps over the banks only, beside the M8 and M9 grid
  check_layers ere M7 {M1 M2 M7 M8 M9}
  check_scan ere 4 {0 core_clk 1 core_clk 2 core_clk 3 apb_clk}
}

set level $::env(CHECK_LEVEL)
set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/$level/pnr/4_place.odb"}]
if {![file exists $db_file]} {
  verdict 0 "$level: database $db_file exists"
} else {
  read_db $db_file
  puts "$level: $db_file"
  switch $level {
    ere_bank {set procedure check_bank}
    ere {set procedure check_top}
    default {error "unknown level $level"}
  }
  if {[catch {$procedure $db_file} message]} {
    verdict 0 "$level: checks ran to the end ($message)"
  }
}

puts "$checks checks, $failures failed"
if {$failures > 0 || $checks == 0} {
  exit 1
}
