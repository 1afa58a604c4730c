# Bank partition ere_bank: implementation
include = "signoff/ere_bank.limits.toml"
design = "designs/ere_bank.json"

[files]
synth = "build/ere_bank/results/asap7/ere_bank/base/1_2_yosys.v"
odb = "build/ere_bank/pnr/final.odb"
gds = "build/ere_bank/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ere_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ere_bank_shift.sdc"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

# Port budgets from the top's spine: the top takes 650 ps to bring a signal
# from its register to a bank pin, and 900 ps from a bank pin to its register
[[timing.port]]
name = ["upd0_*", "upd1_*", "upd_credit"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["evt_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["rst_n", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.9]

# Scan shift: every port at the tester's budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the four chains and the clock gates' test enables are added after synthesis; the RTL ties scan_out low"

[[coverage.exclude]]
module = "ere_bank_protect"
text = ["end else if (|uncorrectable) begin"]
reason = "A squash comes only from a stored word with bad parity, and no write reaches that word before the recovery scan reads it again, so the scan always finds a bad word."

# The approved cell list is a deliverable, so the committed copy is held to
# the one that the cell-list script derives from the installed kit
[[rebuilt]]
committed = "flow/cells/approved.txt"
built = "build/cells/approved.txt"
