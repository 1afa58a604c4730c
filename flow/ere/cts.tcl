# Top clock tree settings

# Banks stay on the tree, whose builder clocks each bank pin early by the
# insertion delay that the bank's timing view gives
set detach_masters {}

set root_buffer BUFx12f_ASAP7_75t_$::env(PRIMARY_FLAVOUR)
set tree_buffers [list BUFx4_ASAP7_75t_$::env(PRIMARY_FLAVOUR) BUFx8_ASAP7_75t_$::env(PRIMARY_FLAVOUR) BUFx12_ASAP7_75t_$::env(PRIMARY_FLAVOUR)]

set hold_margin 8
set hold_buffer_percent 40
