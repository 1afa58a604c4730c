# Worst paths of a synthesized netlist at SS, with ideal clocks and no wires
# sta -no_init -exit flow/synth/synth_timing.tcl, with NETLIST, TOP, SDC and REPORT set

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x34.lib

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)

# Port paths apart from the register-to-register paths of each clock
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

# Pins of a path from its startpoint to its end, clock network aside
proc path_pins {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start [[[$path_end path] start_path] pin]
  return [lrange $pins [lsearch -exact $pins $start] end]
}

proc module_of {instance} {
  set parts [split [get_full_name $instance] /]
  return [expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] /] : "(top)"}]
}

set report [open $::env(REPORT) w]
puts $report "Post-synthesis timing of $::env(TOP): SS libraries, ideal clocks, no wire parasitics"
puts $report "SDC: $::env(SDC)\n"
puts $report [format "worst setup slack %.1f ps, total negative slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $report "failing setup endpoints: [llength $failing]"

# Depth counts the cells between the launching and the capturing register,
# buffers and inverters apart.
foreach group [concat [lmap clock [all_clocks] {get_name $clock}] inputs outputs] {
  set ends [find_timing_paths -path_delay max -path_group $group -group_path_count 400 -endpoint_path_count 1 \
    -sort_by_slack]
  puts $report "\nPath group $group: [llength $ends] worst endpoints, one path each, the first 25 shown"
  puts $report [format "%8s %5s %5s  %-50s %-50s %s" slack depth bufs start end modules]
  foreach path_end [lrange $ends 0 24] {
    set pins [path_pins $path_end]
    set logic 0
    set buffers 0
    set modules {}
    set seen {}
    foreach pin [lrange $pins 1 end-1] {
      set instance [$pin instance]
      if {$instance eq "NULL" || $instance in $seen || ![$instance is_leaf]} {
        continue
      }
      lappend seen $instance
      set cell [get_name [$instance cell]]
      if {[string match {BUF*} $cell] || [string match {INV*} $cell]} {
        incr buffers
      } else {
        incr logic
      }
      if {[module_of $instance] ni $modules} {
        lappend modules [module_of $instance]
      }
    }
    puts $report [format "%8.1f %5d %5d  %-50s %-50s %s" [sta::time_sta_ui [$path_end slack]] $logic $buffers \
      [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]] [join $modules ", "]]
  }
}
close $report

report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1 > $::env(REPORT).paths
