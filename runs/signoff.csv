name,figure,value
walpole_arq-base,bench_rx_cycles_per_block,4
walpole_arq-base,bench_tx_cycles_per_block,4
walpole_arq-base,cell_area_um2,20325.3
walpole_arq-base,core_area_um2,121632
walpole_arq-base,die_area_um2,124727
walpole_arq-base,excepted_endpoints,848
walpole_arq-base,exceptions,16
walpole_arq-base,hold_slack_ns,0.000646
walpole_arq-base,max_delays_ns,0.943
walpole_arq-base,period_ns,0.943
walpole_arq-base,power_mw,183.758
walpole_arq-base,setup_slack_ns,0.012
walpole_arq-base,synth_cells,124152
walpole_arq-base,timed_endpoints,87906
walpole_arq-base,wire_length_um,1.79176e+06
walpole_arq-eco,bench_rx_cycles_per_block,4
walpole_arq-eco,bench_tx_cycles_per_block,4
walpole_arq-eco,cell_area_um2,22178.9
walpole_arq-eco,core_area_um2,121632
walpole_arq-eco,die_area_um2,124727
walpole_arq-eco,eco_changed_pct,0.255153
walpole_arq-eco,excepted_endpoints,854
walpole_arq-eco,exceptions,16
walpole_arq-eco,hold_slack_ns,0.004088
walpole_arq-eco,max_delays_ns,0.943
walpole_arq-eco,period_ns,0.943
walpole_arq-eco,power_mw,191.126
walpole_arq-eco,setup_slack_ns,-0.011059
walpole_arq-eco,synth_cells,124652
walpole_arq-eco,timed_endpoints,87016
walpole_arq-eco,wire_length_um,1.85214e+06
walpole_arq-r04b,bench_rx_cycles_per_block,4
walpole_arq-r04b,bench_tx_cycles_per_block,4
walpole_arq-r04b,cell_area_um2,22109.5
walpole_arq-r04b,core_area_um2,121632
walpole_arq-r04b,die_area_um2,124727
walpole_arq-r04b,excepted_endpoints,854
walpole_arq-r04b,exceptions,16
walpole_arq-r04b,hold_slack_ns,0.003303
walpole_arq-r04b,max_delays_ns,0.943
walpole_arq-r04b,period_ns,0.943
walpole_arq-r04b,power_mw,189.549
walpole_arq-r04b,setup_slack_ns,0.005217
walpole_arq-r04b,synth_cells,124652
walpole_arq-r04b,timed_endpoints,87016
walpole_arq-r04b,wire_length_um,1.84916e+06
