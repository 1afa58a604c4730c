name,figure,value
ere,bench_bank_updates_per_cycle,0.5
ere,bench_hot_row_updates_per_cycle,0.3333
ere,bench_ingress_updates_per_cycle,2
ere,cell_area_um2,4557.55
ere,core_area_um2,135026
ere,die_area_um2,135026
ere,excepted_endpoints,260
ere,exceptions,14
ere,hold_slack_ns,0.006382
ere,max_delays_ns,1.25
ere,period_ns,1.25
ere,power_mw,250.388
ere,setup_slack_ns,0.03691
ere,synth_cells,18000
ere,timed_endpoints,24517
ere,wire_length_um,537684
ere_bank,bench_bank_updates_per_cycle,0.5
ere_bank,bench_hot_row_updates_per_cycle,0.3333
ere_bank,bench_ingress_updates_per_cycle,2
ere_bank,cell_area_um2,7290.16
ere_bank,core_area_um2,16852.1
ere_bank,die_area_um2,17012.6
ere_bank,excepted_endpoints,4
ere_bank,exceptions,4
ere_bank,hold_slack_ns,0.004259
ere_bank,period_ns,1.25
ere_bank,power_mw,39.5717
ere_bank,setup_slack_ns,0.003827
ere_bank,synth_cells,46751
ere_bank,timed_endpoints,29722
ere_bank,wire_length_um,280344
