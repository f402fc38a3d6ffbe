name,figure,value
rmf_part,bench_window_cycles,8192
rmf_part,cell_area_um2,426112
rmf_part,core_area_um2,1.07641e+06
rmf_part,die_area_um2,1.12502e+06
rmf_part,excepted_endpoints,0
rmf_part,exceptions,2
rmf_part,hold_slack_ns,0.077613
rmf_part,period_ns,7.407
rmf_part,power_mw,51.9838
rmf_part,setup_slack_ns,0.240592
rmf_part,synth_cells,21756
rmf_part,timed_endpoints,17196
rmf_part,wire_length_um,998450
rmf_top,bench_window_cycles,8192
rmf_top,cell_area_um2,474311
rmf_top,core_area_um2,6.16688e+06
rmf_top,die_area_um2,6.24222e+06
rmf_top,excepted_endpoints,809
rmf_top,exceptions,11
rmf_top,hold_slack_ns,0.045507
rmf_top,max_delays_ns,47.407
rmf_top,period_ns,7.407
rmf_top,power_mw,252.718
rmf_top,setup_slack_ns,0.032025
rmf_top,synth_cells,18896
rmf_top,timed_endpoints,15552
rmf_top,wire_length_um,1.42532e+06
