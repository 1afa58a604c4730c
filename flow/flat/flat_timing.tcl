# Flat timing of the top and every bank instance, one mode and one corner a session

# Line by line, so that a crash keeps what came before it
fconfigure stdout -buffering line
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $::label: $message"
}

# A fault that leaves nothing to time ends the session at once
proc give_up {message} {
  fail $message
  puts "FAIL $::label: stopped"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
  return $::env($name)
}

set label flat
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set label flat_${mode}_$corner
set reports [setting FLAT_REPORTS]
set path_count [setting FLAT_PATHS]
set report_file $reports/$label.rpt
file mkdir $reports
close [open $report_file w]

# Inputs
set libraries [setting FLAT_LIBS]
set bank_netlist [setting FLAT_BANK_NETLIST]
set top_netlist [setting FLAT_TOP_NETLIST]
set sdc_file [setting FLAT_SDC]
set bank_sdc_file [setting FLAT_BANK_SDC]
set inputs [concat $libraries [list $bank_netlist $top_netlist $sdc_file $bank_sdc_file]]
set bank_spef [setting FLAT_BANK_SPEF]
set top_spef [setting FLAT_TOP_SPEF]
lappend inputs $bank_spef $top_spef
set missing {}
foreach file $inputs {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  give_up "missing [join $missing {, }]"
}

set started [clock seconds]
proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# Liberty of this corner only
foreach lib $libraries {
  if {[catch {read_liberty $lib} message]} {
    give_up "read_liberty $lib: $message"
  }
}

# Netlists and link
foreach netlist [list $bank_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    give_up "read_verilog $netlist: $message"
  }
}
if {[catch {link_design -no_black_boxes ere} message]} {
  give_up "link_design ere: $message"
}
if {!$message} {
  give_up "link_design ere failed, see the warnings above"
}

set banks {}
foreach cell [get_cells -quiet -filter {ref_name == ere_bank} *] {
  if {![get_property $cell is_hierarchical]} {
    give_up "[get_full_name $cell] is not linked to the bank netlist"
  }
  lappend banks [get_full_name $cell]
}
if {[llength $banks] == 0} {
  give_up "no instance of ere_bank in the top netlist"
}
puts "$label: linked [llength [get_cells -hierarchical *]] cells, banks [join $banks {, }] ([elapsed])"

proc owner {name} {
  foreach bank $::banks {
    if {[string first "$bank/" $name] == 0} {
      return $bank
    }
  }
  return top
}

# A top port's pin has no net of its own, so the pins connected to the
# driver are walked instead, through the hierarchy.
proc has_load {pin} {
  set found 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

# Bank names contain brackets (gen_bank[0].u_bank), which a name lookup
# would read as a wildcard set or a bus index.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Parasitics
if {[catch {read_spef $top_spef} message]} {
  give_up "read_spef $top_spef: $message"
}
foreach bank $banks {
  if {[catch {read_spef -path [escaped $bank] $bank_spef} message]} {
    give_up "read_spef -path $bank $bank_spef: $message"
  }
}

# Every net with a load must be annotated. A driver without loads (an
# unused output, a spare tie cell) has nothing to time, and the extractor
# may leave it out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing_nets [dict create]
set unloaded 0
set section ""
set expected {}
set listed {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section whole
    lappend expected $count
    lappend listed 0
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    lappend expected $count
    lappend listed 0
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    lset listed end [expr {[lindex $listed end] + 1}]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "annotation report names $name, which is not in the design"
      continue
    }
    if {![has_load $pin]} {
      incr unloaded
      continue
    }
    dict lappend missing_nets [owner [get_full_name $pin]] [get_full_name [$pin net]]
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lset listed end [expr {[lindex $listed end] + 1}]
    set driver $name
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "annotation report names $name, which is not in the design"
      continue
    }
    dict lappend missing_nets [owner [get_full_name $pin]] "$driver to $name"
  } elseif {[string trim $line] ne ""} {
    fail "unparsed line in the annotation report: $line"
  }
}
if {[llength $expected] != 2 || $expected ne $listed} {
  fail "annotation report counts $expected drivers, lists $listed"
}
foreach instance [concat top $banks] {
  if {[dict exists $missing_nets $instance]} {
    set names [dict get $missing_nets $instance]
    fail "$instance: [llength $names] nets with loads and no parasitics, first [lindex $names 0]"
  }
}
puts "$label: parasitics of the top and [llength $banks] banks, $unloaded drivers without loads left out ([elapsed])"

# Constraints, read as after the clock tree so that port budgets count from
# the mean arrival at the registers
set ::env(ERE_CONSTRAINTS) [file dirname [file normalize $sdc_file]]
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} message]

# The top's SDC holds no SRAM, so the banks' SRAMs take the derate of the
# bank's own SDC for their typical-only view.
set derates 0
if {!$status} {
  set bank_sdc [open $bank_sdc_file]
  foreach line [split [read $bank_sdc] "\n"] {
    if {[regexp {^set_timing_derate .*fakeram} $line]} {
      eval $line
      incr derates
    }
  }
  close $bank_sdc
}
set sdc_messages [sta::redirect_string_end]
if {$status} {
  give_up "read_sdc $sdc_file: $message"
}
if {$derates == 0} {
  fail "no SRAM derate in $bank_sdc_file"
}
# A name that matches nothing is only a warning in OpenSTA
foreach line [split $sdc_messages "\n"] {
  if {[string trim $line] ne ""} {
    fail "constraints: $line"
  }
}

set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  give_up "$sdc_file creates no clock"
}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  if {![get_property $clock is_propagated]} {
    fail "clock $name is not propagated"
  }
  if {[llength [all_registers -clock $name]] == 0} {
    fail "clock $name reaches no register"
  }
}
puts "$label: constraints of $mode read ([elapsed])"

# Whole design
proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc figure {name value} {
  set line "FIGURE flat_${name}_${::mode}_$::corner $value"
  puts $line
  set report [open $::report_file a]
  puts $report $line
  close $report
}

# The worst of one side, from path ends sorted by slack
proc worst_ends {ends side} {
  set chosen {}
  foreach end $ends {
    if {[$end min_max] eq $side && [llength $chosen] < $::path_count} {
      lappend chosen $end
    }
  }
  return $chosen
}

proc report_paths {kind check ends} {
  set report [open $::report_file a]
  puts $report "\n$kind, $check, worst [llength $ends] paths"
  set shown 0
  foreach end $ends {
    set start [get_full_name [[[$end path] start_path] pin]]
    set finish [get_full_name [$end pin]]
    set line [format "PATH %s %s %s %s -> %s" $kind $check [ns [$end slack]] $start $finish]
    puts $report $line
    if {[incr shown] <= 5} {
      puts $line
    }
  }
  close $report
  sta::redirect_file_append_begin $::report_file
  if {[llength $ends] > 0} {
    sta::report_path_end [lindex $ends 0]
  }
  sta::redirect_file_end
}

set negative {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-6} {
    fail "no constrained $check path"
    continue
  }
  figure ${check}_slack_ns [ns $worst]
  figure ${check}_failing_endpoints [sta::endpoint_violation_count $side]
  if {$worst < 0} {
    lappend negative "$check [ns $worst] ns"
  }
}
set ends [find_timing_paths -path_delay min_max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
foreach {check side} {setup max hold min} {
  report_paths any $check [worst_ends $ends $side]
}
puts "$label: whole design timed ([elapsed])"

# Paths that enter or leave a bank, which the top's sign-off sees only
# through the bank's timing view
set boundary {}
foreach bank $banks {
  set boundary [concat $boundary [get_pins -of_objects [get_cells [escaped $bank]]]]
}
set ends [find_timing_paths -through $boundary -path_delay min_max \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
foreach {check side} {setup max hold min} {
  set worst [worst_ends $ends $side]
  if {[llength $worst] == 0} {
    fail "no $check path through a bank's ports"
    continue
  }
  figure crossing_${check}_slack_ns [ns [[lindex $worst 0] slack]]
  report_paths crossing $check $worst
}
puts "$label: paths through the bank ports timed ([elapsed])"

# Paths wholly inside a bank. Every path through a bank port is cut, so what
# still reaches a bank's endpoint starts in the same bank. This comes last,
# because the exception changes the timing of the whole session.
set_false_path -through $boundary
set bank_endpoints {}
foreach pin [sta::endpoints] {
  if {[owner [get_full_name $pin]] ne "top"} {
    lappend bank_endpoints $pin
  }
}
set ends [find_timing_paths -to $bank_endpoints -path_delay min_max \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
foreach {check side} {setup max hold min} {
  set worst [worst_ends $ends $side]
  if {[llength $worst] == 0} {
    fail "no $check path inside a bank"
    continue
  }
  foreach end $worst {
    set start [owner [get_full_name [[[$end path] start_path] pin]]]
    set finish [owner [get_full_name [$end pin]]]
    if {$start ne $finish} {
      fail "path from $start to $finish counted inside a bank"
    }
  }
  figure internal_${check}_slack_ns [ns [[lindex $worst 0] slack]]
  report_paths internal $check $worst
}
puts "$label: paths inside the banks timed ([elapsed])"

# Verdict
foreach slack $negative {
  fail "negative $slack"
}
if {[llength $failures] > 0} {
  puts "FAIL $label: [llength $failures] problems, report $report_file"
  exit 1
}
puts "PASS $label: report $report_file"
