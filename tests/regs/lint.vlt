`verilator_config
// Reserved bits of the write data that no core-side register uses
lint_off -rule UNUSEDSIGNAL -file "*/ere_core_regs.sv" -match "*'wdata_q'*"
