# Abstract of the routed bank for the top: LEF, and the timing model of one corner
source [file dirname [info script]]/common.tcl

# One corner a session, with the extracted parasitics read before the
# constraints, whose port budgets count from the clock arrival
set corner $::env(VIEW_CORNER)
read_timing_views [list $corner]
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The model carries no source latency, since the top's tree supplies it
set_clock_latency -source 0 [all_clocks]
set views $::env(VIEWS_DIR)
file mkdir $views
write_timing_model -scene $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# Input slew limit. The model carries none, so the top's repair and
# sign-off let 711 bank inputs reach 321 to 775 ps on the broadcast wires.
# Every input enters a port buffer, whose library limit is 320 ps.
set model_file [open $views/${design}_$corner.lib]
set model [read $model_file]
close $model_file
if {![regexp {time_unit\s*:\s*"1ps"} $model]} {
  error "timing model not in ps"
}
set limited [regsub -all {(\n\s*)direction : input;} $model "&\\1max_transition : 320;"]
set model_file [open $views/${design}_$corner.lib w]
puts -nonewline $model_file $limited
close $model_file
puts "abstract: input slew limit of 320 ps on [regexp -all {max_transition : 320;} $limited] pins and buses"

# LEF, once for all corners
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Keep-outs. The bloated abstract covers the whole outline on every layer,
  # so the die could not place its monitor in the keep-out. A hard placement
  # blockage with routing blockages over it is opened again on those routing
  # layers and on the implant layers, and stays covered above them, where the
  # grid's straps pass.
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set layers {}
    foreach obstruction [$block getObstructions] {
      set cover [$obstruction getBBox]
      if {[list [$cover xMin] [$cover yMin] [$cover xMax] [$cover yMax]] eq $area} {
        lappend layers [[$cover getTechLayer] getName]
      }
    }
    if {[llength $layers] > 0} {
      lappend keepouts [list [lmap value $area {expr {double($value) / $micron}}] $layers]
    }
  }

  set lef_file [open $views/$design.lef]
  set lines [split [read $lef_file] "\n"]
  close $lef_file
  set implants {LVTN LVTP RVTN RVTP SLVTN SLVTP}
  set edited {}
  set layer ""
  set opened 0
  foreach line $lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend edited $line
      continue
    }
    if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend edited $line
      continue
    }
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach keepout $keepouts {
      lassign $keepout area layers
      if {$layer ni $layers && $layer ni $implants} {
        continue
      }
      lassign $area kx0 ky0 kx1 ky1
      set kept {}
      foreach piece $pieces {
        lassign $piece px0 py0 px1 py1
        if {$px1 <= $kx0 || $px0 >= $kx1 || $py1 <= $ky0 || $py0 >= $ky1} {
          lappend kept $piece
          continue
        }
        incr opened
        if {$py0 < $ky0} { lappend kept [list $px0 $py0 $px1 $ky0] }
        if {$py1 > $ky1} { lappend kept [list $px0 $ky1 $px1 $py1] }
        if {$px0 < $kx0} { lappend kept [list $px0 [expr {max($py0, $ky0)}] $kx0 [expr {min($py1, $ky1)}]] }
        if {$px1 > $kx1} { lappend kept [list $kx1 [expr {max($py0, $ky0)}] $px1 [expr {min($py1, $ky1)}]] }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lappend edited "${indent}RECT  [join $piece { }] ;"
    }
  }
  set lef_file [open $views/$design.lef w]
  puts -nonewline $lef_file [join $edited "\n"]
  close $lef_file
  puts "abstract: [llength $keepouts] keep-outs left open, $opened obstruction rectangles split"
}
