# Bank clock tree settings

# SRAMs are clocked from twins of the register tree's leaves
set detach_masters {fakeram7_256x34}

set root_buffer BUFx12f_ASAP7_75t_$::env(PRIMARY_FLAVOUR)
set tree_buffers [list BUFx4_ASAP7_75t_$::env(PRIMARY_FLAVOUR) BUFx8_ASAP7_75t_$::env(PRIMARY_FLAVOUR) BUFx12_ASAP7_75t_$::env(PRIMARY_FLAVOUR)]

# Hold inside a block reads 4 to 6 ps worse in the flat timing of both
# levels than alone, so the bank keeps 8 ps.
set hold_margin 8

# Behind the root gate and some hundred clock gates the tree is 400 to
# 500 ps deep at SS, so 5% OCV leaves about 30 ps of hold pessimism on every
# path between branches. The scan paths from QN to SI, about 2,200 of them,
# have no logic to absorb it, and the stock cap of 20% of the instances in
# hold buffers ran out (5_cts, first run: 10,340 buffers, RSZ-0060).
set hold_buffer_percent 40
