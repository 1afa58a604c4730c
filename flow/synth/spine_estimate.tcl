# Spine paths between the top's registers and the bank pins, at SS with the platform's wire RC
# Run from the project's root: sta -no_init -exit flow/synth/spine_estimate.tcl

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz AO_LVT_SS_nldm_211120.lib.gz \
               SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}

# Wire per um on M4, the more resistive of the two spine layers (kohm, fF)
set wire_r 0.0203
set wire_c 0.189
set column_pitch 124
set stub_length 30
set work [file normalize build/synth/spine]
file mkdir $work

# Netlist: broadcast register, four repeaters with two bank stubs each, bank input
# buffer and FIFO entries; bank output register, four OR stages, staging entry.
set cells {}
lappend cells "DFFHQNx2_ASAP7_75t_L u_broadcast (.CLK(clk), .D(d0), .QN(bus_0));"
for {set column 0} {$column < 4} {incr column} {
  set next [expr {$column + 1}]
  lappend cells "BUFx6f_ASAP7_75t_L u_repeater_$column (.A(bus_$column), .Y(bus_$next));"
  foreach side {n s} {
    lappend cells "BUFx4_ASAP7_75t_L u_pin_${side}$column (.A(bus_$next), .Y(pin_${side}$column));"
  }
}
for {set entry 0} {$entry < 8} {incr entry} {
  lappend cells "AO22x1_ASAP7_75t_L u_entry_mux_$entry (.A1(pin_n3), .A2(sel_$entry), .B1(d1), .B2(hold_$entry), .Y(entry_d_$entry));"
  lappend cells "DFFHQNx1_ASAP7_75t_L u_entry_$entry (.CLK(clk), .D(entry_d_$entry), .QN(entry_q_$entry));"
}
lappend cells "DFFHQNx2_ASAP7_75t_L u_row (.CLK(clk), .D(d2), .QN(row_q));"
lappend cells "BUFx4_ASAP7_75t_L u_row_pin (.A(row_q), .Y(row_pin));"
lappend cells "OR3x2_ASAP7_75t_L u_or_0 (.A(row_pin), .B(zero_n), .C(zero_s), .Y(chain_0));"
for {set column 1} {$column < 4} {incr column} {
  set previous [expr {$column - 1}]
  lappend cells "OR3x4_ASAP7_75t_L u_or_$column (.A(chain_$previous), .B(row_n$column), .C(row_s$column), .Y(chain_$column));"
}
lappend cells "BUFx6f_ASAP7_75t_L u_east (.A(chain_3), .Y(staging_bus));"
for {set entry 0} {$entry < 6} {incr entry} {
  lappend cells "AO22x1_ASAP7_75t_L u_staging_mux_$entry (.A1(staging_bus), .A2(take_$entry), .B1(d3), .B2(keep_$entry), .Y(staging_d_$entry));"
  lappend cells "DFFHQNx1_ASAP7_75t_L u_staging_$entry (.CLK(clk), .D(staging_d_$entry), .QN(staging_q_$entry));"
}

set inputs {clk d0 d1 d2 d3 zero_n zero_s}
for {set entry 0} {$entry < 8} {incr entry} { lappend inputs sel_$entry hold_$entry }
for {set entry 0} {$entry < 6} {incr entry} { lappend inputs take_$entry keep_$entry }
for {set column 1} {$column < 4} {incr column} { lappend inputs row_n$column row_s$column }
set netlist [open $work/spine.v w]
puts $netlist "module spine ([join $inputs {, }]);"
foreach port $inputs { puts $netlist "  input $port;" }
foreach cell $cells { puts $netlist "  $cell" }
puts $netlist "endmodule"
close $netlist

# Parasitics: each wire a single pi section from its driver to every load
proc wire {spef net driver loads length} {
  global wire_r wire_c
  set total [expr {$wire_c * $length}]
  puts $spef "*D_NET $net $total\n*CONN\n*I $driver O"
  foreach load $loads { puts $spef "*I $load I" }
  puts $spef "*CAP\n1 $driver [expr {$total / 2}]"
  set index 2
  foreach load $loads {
    puts $spef "$index $load [expr {$total / 2 / [llength $loads]}]"
    incr index
  }
  puts $spef "*RES"
  set index 1
  foreach load $loads {
    puts $spef "$index $driver $load [expr {$wire_r * $length}]"
    incr index
  }
  puts $spef "*END\n"
}

set spef [open $work/spine.spef w]
puts $spef "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"spine\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\"\n*DESIGN_FLOW \"\""
puts $spef "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n"
wire $spef bus_0 u_broadcast:QN {u_repeater_0:A} 10
for {set column 0} {$column < 4} {incr column} {
  set next [expr {$column + 1}]
  set loads [list u_pin_n$column:A u_pin_s$column:A]
  if {$column < 3} { lappend loads u_repeater_$next:A }
  wire $spef bus_$next u_repeater_$column:Y $loads [expr {$column == 0 ? 60 : $column_pitch}]
}
set entry_loads {}
for {set entry 0} {$entry < 8} {incr entry} { lappend entry_loads u_entry_mux_$entry:A1 }
wire $spef pin_n3 u_pin_n3:Y $entry_loads 20
wire $spef row_q u_row:QN {u_row_pin:A} 2
wire $spef row_pin u_row_pin:Y {u_or_0:A} $stub_length
for {set column 0} {$column < 3} {incr column} {
  wire $spef chain_$column u_or_$column:Y [list u_or_[expr {$column + 1}]:A] $column_pitch
}
wire $spef chain_3 u_or_3:Y {u_east:A} 60
set staging_loads {}
for {set entry 0} {$entry < 6} {incr entry} { lappend staging_loads u_staging_mux_$entry:A1 }
wire $spef staging_bus u_east:Y $staging_loads 20
close $spef

read_verilog $work/spine.v
link_design spine
read_spef $work/spine.spef
create_clock -name core_clk -period 1250 [get_ports clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_transition 20 [all_inputs]

# The bank stubs of the last column stand for the farthest bank pin
puts "Broadcast register to the farthest bank pin"
report_checks -path_delay max -from u_broadcast/CLK -through u_pin_n3/A -fields {cap slew} -digits 1 -format full_clock
puts "Farthest bank output register into the staging queue"
report_checks -path_delay max -from u_row/CLK -to u_staging_0/D -fields {cap slew} -digits 1
