# Finish: supply connections and the hand-off files
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage $results/$::env(FINAL_SOURCE).odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

check_placement -verbose -report_file_name $reports/final_check.rpt
global_connect
report_utilization "final"
save_stage final

# Hand-off: DEF and netlist without the cells that have no logic
write_def $results/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/final.v

# Parasitics for the project's own flat timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $results/final.spef
