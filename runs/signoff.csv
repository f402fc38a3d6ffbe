name,figure,value
rmf_part,bench_window_cycles,8192
rmf_part,cell_area_um2,436688
rmf_part,core_area_um2,1.07641e+06
rmf_part,die_area_um2,1.12502e+06
rmf_part,excepted_endpoints,0
rmf_part,exceptions,2
rmf_part,hold_slack_ns,0.074275
rmf_part,period_ns,7.407
rmf_part,power_mw,52.7841
rmf_part,setup_slack_ns,0.275626
rmf_part,synth_cells,21756
rmf_part,timed_endpoints,17256
rmf_part,wire_length_um,1.05918e+06
rmf_top,bench_window_cycles,8192
rmf_top,cell_area_um2,494364
rmf_top,core_area_um2,6.16688e+06
rmf_top,die_area_um2,6.24222e+06
rmf_top,excepted_endpoints,809
rmf_top,exceptions,11
rmf_top,hold_slack_ns,0.079706
rmf_top,max_delays_ns,47.407
rmf_top,period_ns,7.407
rmf_top,power_mw,256.864
rmf_top,setup_slack_ns,0.149773
rmf_top,synth_cells,19006
rmf_top,timed_endpoints,15682
rmf_top,wire_length_um,1.43658e+06
rmf_top_eco1,bench_window_cycles,8192
rmf_top_eco1,cell_area_um2,478136
rmf_top_eco1,core_area_um2,6.16688e+06
rmf_top_eco1,die_area_um2,6.24222e+06
rmf_top_eco1,excepted_endpoints,809
rmf_top_eco1,exceptions,11
rmf_top_eco1,hold_slack_ns,0.07735
rmf_top_eco1,max_delays_ns,47.407
rmf_top_eco1,period_ns,7.407
rmf_top_eco1,power_mw,254.42
rmf_top_eco1,setup_slack_ns,0.073863
rmf_top_eco1,synth_cells,18843
rmf_top_eco1,timed_endpoints,15654
rmf_top_eco1,wire_length_um,1.45383e+06
rmf_top_eco2,bench_window_cycles,8192
rmf_top_eco2,cell_area_um2,494364
rmf_top_eco2,core_area_um2,6.16688e+06
rmf_top_eco2,die_area_um2,6.24222e+06
rmf_top_eco2,excepted_endpoints,809
rmf_top_eco2,exceptions,11
rmf_top_eco2,hold_slack_ns,0.079706
rmf_top_eco2,max_delays_ns,47.407
rmf_top_eco2,period_ns,7.407
rmf_top_eco2,power_mw,256.864
rmf_top_eco2,setup_slack_ns,0.149868
rmf_top_eco2,synth_cells,19074
rmf_top_eco2,timed_endpoints,15682
rmf_top_eco2,wire_length_um,1.43821e+06
