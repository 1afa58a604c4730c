# Crossings between core_clk and apb_clk, which are asynchronous in every mode.
# Each crossing goes through ere_sync or the APB handshake, so the data path is
# bounded to one core period, clock latency aside, and hold is not checked.

# Core to APB: synchronized levels, acknowledge and held read data.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Core to APB: the synchronizer takes the level whenever it changes.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# APB to core: the request, and address and data held stable under it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# APB to core: the synchronizer takes the level whenever it changes.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
