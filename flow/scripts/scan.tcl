# Scan: every flop but the reset synchronizers' becomes its mux-D scan twin
source [file dirname [info script]]/common.tcl

load_stage $results/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc module_type {inst} {
  return [lindex [split [[$inst getModule] getName] "\$"] 0]
}

# Flop swap
# SDFHx1 to x3 have DFFHQNx1 to x3's footprint plus SE and SI, and only QN, as
# the flops they replace. SI stays open until the chains are stitched after
# global placement.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $name]} continue
  if {[module_type $inst] eq "ere_reset_sync"} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> drive flavour]} {
    error "[$inst getName] is a $name, which has no scan twin in this flow"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set inst_name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name 0 $module]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
      $test_enable disconnect
      $test_enable connect $scan_enable
    }
    incr gates
  }
}

puts "scan: $swapped flops swapped, $gates clock gates on scan_en, [llength $kept] reset synchronizer flops kept out"
foreach name $kept {
  puts "  kept out: $name"
}
report_utilization "scan"
save_stage 2_scan
