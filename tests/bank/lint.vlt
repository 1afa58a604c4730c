`verilator_config
// Shared package and kit models: warnings that belong to files outside the bank
lint_off -rule UNUSEDPARAM -file "*rtl/ere_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ere_pkg.sv"
lint_off -rule LATCH -file "*sim/ICGx1_ASAP7_75t_R.v"
