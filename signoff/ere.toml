# Top level ere: implementation
include = ["signoff/ere.limits.toml", "signoff/ere_bumps.toml"]
design = "design.json"

[files]
synth = "build/ere/results/asap7/ere/base/1_2_yosys.v"
odb = "build/ere/pnr/final.odb"
gds = "build/ere/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ere_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ere_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

# The bank's views, written by its own layout run
[[macro]]
name = "ere_bank"
lef = "build/ere_bank/views/ere_bank.lef"
gds = "build/ere_bank/pnr/final.gds"
lib = { slow = "build/ere_bank/views/ere_bank_slow.lib", typical = "build/ere_bank/views/ere_bank_typical.lib", fast = "build/ere_bank/views/ere_bank_fast.lib" }

# Reset ports
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "eg_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each asynchronous reset port enters only its own two-flop ere_reset_sync, on core_clk for core_rst_n and eg_rst_n and on apb_clk for apb_rst_n"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "eg_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift scan_en bypasses the reset synchronizers, and the tester drives the reset ports on the shift clock with the other ports"

# APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb*request"]
reason = "the APB side's request level, taken by u_core_regs.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb*hold_addr", "u_apb*hold_wdata", "u_apb*hold_write"]
reason = "held stable while the request is raised; the core takes them only once the request has passed u_request_sync"

# Core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs*acknowledge", "u_core_regs*irq_level", "u_core_reset_sync*rst_sync_n"]
reason = "acknowledge level, interrupt level and the core's synchronized reset, each taken by its ere_sync in u_apb"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs*read_data", "u_core_regs*read_error"]
reason = "held stable while the acknowledge is raised; the APB side takes them only once the acknowledge has passed u_acknowledge_sync. A core reset may replace them as the core leaves it, so the interface asks for a core reset longer than the two apb_clk cycles of that capture window"

# APB address
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte offset in the two low address bits is ignored, as the port table states"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the four top chains and the clock gates' test enables are added after synthesis; the RTL ties the top's scan_out bits low"

[[coverage.exclude]]
module = "ere_bank_protect"
text = ["end else if (|uncorrectable) begin"]
reason = "A squash comes only from a stored word with bad parity, and no write reaches that word before the recovery scan reads it again, so the scan always finds a bad word."

# The bump feed points follow the grid, so the committed list is held to the
# one that the flow writes from the final database
[[rebuilt]]
committed = "signoff/ere_bumps.toml"
built = "build/ere/pnr/bumps.toml"

# The approved cell list is a deliverable, so the committed copy is held to
# the one that the cell-list script derives from the installed kit
[[rebuilt]]
committed = "flow/cells/approved.txt"
built = "build/cells/approved.txt"
