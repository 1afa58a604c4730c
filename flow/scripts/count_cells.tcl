# Instances of a final database by class, as placed
#   COUNT_DB=build/ere_bank/pnr/final.odb openroad -exit -no_init flow/scripts/count_cells.tcl
# Hold buffers carry the hold repair's name prefix or the ECO round's hold
# names, and clock-tree cells are the buffers and inverters that drive a
# clock net or that the tree builder named. Buffers and inverters that
# synthesis did not name (its names start with an underscore) are repair
# buffers. Every other standard cell is logic.

read_db $::env(COUNT_DB)
set block [ord::get_db_block]

set classes {sram logic ties flops clock_gates clock_tree hold_buffers repair_buffers taps fill decaps}
foreach class $classes {
  set count($class) 0
}
set unread {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [lindex [split [$inst getName] /] end]
  set output_clock 0
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
      set output_clock 1
    }
  }

  if {[$master isBlock]} {
    set class sram
  } elseif {[string match TAPCELL* $cell]} {
    set class taps
  } elseif {[string match FILLER* $cell]} {
    set class fill
  } elseif {[string match DECAP* $cell]} {
    set class decaps
  } elseif {[string match ICG* $cell]} {
    set class clock_gates
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $cell]} {
    set class flops
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
    if {[regexp {^hold[0-9]|^eco_.*hold_} $name]} {
      set class hold_buffers
    } elseif {$output_clock || [regexp {^(clkbuf|clkload|delaybuf)} $name]} {
      set class clock_tree
    } elseif {[string match _* $name]} {
      set class logic
    } else {
      set class repair_buffers
    }
  } elseif {[string match TIE* $cell]} {
    set class ties
  } elseif {[$master getType] eq "CORE"} {
    set class logic
  } else {
    lappend unread "[$inst getName] ($cell)"
    continue
  }
  incr count($class)
}

# Macros by name, for the top's banks
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict incr macros [[$inst getMaster] getName]
  }
}

set placed 0
puts "[$block getName] as placed"
foreach class $classes {
  puts [format "  %-15s %7d" $class $count($class)]
  if {$class ni {taps fill decaps}} {
    incr placed $count($class)
  }
}
puts [format "  %-15s %7d" "total" $placed]
puts "  (the total counts neither taps, fill nor decaps)"
dict for {macro number} $macros {
  puts "  macro $macro $number"
}

if {[llength $unread] > 0} {
  puts "FAIL [llength $unread] instances of no class, such as [lrange $unread 0 4]"
  exit 1
}
