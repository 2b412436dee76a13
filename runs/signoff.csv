name,figure,value
karisimbi_eq,bench_block_cycles,775
karisimbi_eq,bench_cycles,72581
karisimbi_eq,cell_area_um2,861548
karisimbi_eq,core_area_um2,5.26521e+06
karisimbi_eq,die_area_um2,5.3879e+06
karisimbi_eq,excepted_endpoints,602
karisimbi_eq,exceptions,15
karisimbi_eq,hold_slack_ns,0.035626
karisimbi_eq,max_delays_ns,10
karisimbi_eq,period_ns,13.333
karisimbi_eq,power_mw,153.653
karisimbi_eq,setup_slack_ns,0.208178
karisimbi_eq,synth_cells,80647
karisimbi_eq,timed_endpoints,37008
karisimbi_eq,wire_length_um,4.23981e+06
karisimbi_eq_90mhz,bench_block_cycles,775
karisimbi_eq_90mhz,bench_cycles,67274
karisimbi_eq_90mhz,cell_area_um2,887272
karisimbi_eq_90mhz,core_area_um2,5.26521e+06
karisimbi_eq_90mhz,die_area_um2,5.3879e+06
karisimbi_eq_90mhz,excepted_endpoints,482
karisimbi_eq_90mhz,exceptions,15
karisimbi_eq_90mhz,hold_slack_ns,0.018174
karisimbi_eq_90mhz,max_delays_ns,10
karisimbi_eq_90mhz,period_ns,11.111
karisimbi_eq_90mhz,power_mw,176.332
karisimbi_eq_90mhz,setup_slack_ns,0.026247
karisimbi_eq_90mhz,synth_cells,74163
karisimbi_eq_90mhz,timed_endpoints,37250
karisimbi_eq_90mhz,wire_length_um,3.7803e+06
karisimbi_eq_eco,bench_block_cycles,775
karisimbi_eq_eco,bench_cycles,72581
karisimbi_eq_eco,cell_area_um2,862217
karisimbi_eq_eco,core_area_um2,5.26521e+06
karisimbi_eq_eco,die_area_um2,5.3879e+06
karisimbi_eq_eco,excepted_endpoints,602
karisimbi_eq_eco,exceptions,15
karisimbi_eq_eco,hold_slack_ns,0.035626
karisimbi_eq_eco,max_delays_ns,10
karisimbi_eq_eco,period_ns,13.333
karisimbi_eq_eco,power_mw,153.699
karisimbi_eq_eco,setup_slack_ns,0.208395
karisimbi_eq_eco,synth_cells,80574
karisimbi_eq_eco,timed_endpoints,37022
karisimbi_eq_eco,wire_length_um,4.24534e+06
