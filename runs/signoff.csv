name,figure,value
ere_bank,bench_bank_updates_per_cycle,0.5
ere_bank,bench_hot_row_updates_per_cycle,0.3333
ere_bank,bench_ingress_updates_per_cycle,2
ere_bank,cell_area_um2,7416.88
ere_bank,core_area_um2,17048.1
ere_bank,die_area_um2,17210.5
ere_bank,excepted_endpoints,4
ere_bank,exceptions,4
ere_bank,hold_slack_ns,0.005919
ere_bank,period_ns,1.25
ere_bank,power_mw,39.5225
ere_bank,setup_slack_ns,0.020428
ere_bank,synth_cells,48055
ere_bank,timed_endpoints,29722
ere_bank,wire_length_um,283544
