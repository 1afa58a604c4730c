# Lane register-to-register timing at SS, by stage
set out $env(LANE_OUT)
set period $env(LANE_PERIOD_PS)

foreach lib [glob $out/lib/*.lib] {
  read_liberty $lib
}
read_verilog $out/lane_timing_top.v
link_design lane_timing_top

# Clock and derating
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The harness inputs stand for the bank's stage C logic
set inputs [lsearch -all -inline -not [all_inputs] [get_ports clk]]
set_input_delay 600 -clock core_clk $inputs

# Worst path into each register group
set failed 0
foreach {stage pattern} {A1 lane.a1_* A2 lane.a2_* A3 lane.a3_* W lane.w_sum*} {
  set pins [get_pins -quiet $pattern/D]
  if {[llength $pins] == 0} {
    puts "no registers match $pattern"
    set failed 1
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "stage %-2s  registers %3d  worst slack %7.1f ps  %s -> %s" $stage [llength $pins] $slack $start $end]
  if {$slack < 0} {
    set failed 1
  }
}

set hold [lindex [find_timing_paths -path_delay min -group_path_count 1] 0]
puts [format "hold      worst slack %7.1f ps" [get_property $hold slack]]
if {[get_property $hold slack] < 0} {
  set failed 1
}

report_checks -path_delay max -group_path_count 1 -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 1 -digits 1

if {$failed} {
  puts "timing failed"
} else {
  puts "timing met at $period ps"
}
