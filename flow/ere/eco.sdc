# Top ECO round: the functional constraints, with the APB inputs repaired early

set ::env(ERE_CONSTRAINTS) [file normalize [file dirname [info script]]/../../constraints]
source $::env(ERE_CONSTRAINTS)/ere_func.sdc

# APB inputs. The round repairs hold before it routes every net again, and
# that route moves the port wires too. In the build at 4c9c53a it took 16 ps
# from apb_pwdata[25] (from +12.5 ps at FF to -4.3 ps), which had only the
# round's 12 ps margin, while the core inputs kept at least 49.4 ps of their
# 48. The APB inputs therefore get the core inputs' total as well, counted
# from their own clock. Their setup budget leaves about 5 ns free.
set_input_delay {*}[at_mean_arrival apb_clk] -min -[expr {$::input_hold_total - 12}] \
  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
