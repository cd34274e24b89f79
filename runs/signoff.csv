name,figure,value
hakodate_clu,bench_cycles_per_hit,2
hakodate_clu,bench_flush_delay_cycles,28
hakodate_clu,bench_lost_hits,0
hakodate_clu,bench_steady_from_ns,25981
hakodate_clu,bench_steady_to_ns,72078
hakodate_clu,cell_area_um2,763581
hakodate_clu,core_area_um2,2.87809e+06
hakodate_clu,die_area_um2,5.85e+06
hakodate_clu,excepted_endpoints,7577
hakodate_clu,exceptions,17
hakodate_clu,hold_slack_ns,0.084602
hakodate_clu,max_delays_ns,8.695
hakodate_clu,multicycles,1
hakodate_clu,period_ns,8.695
hakodate_clu,power_mw,75.036
hakodate_clu,setup_slack_ns,0.641609
hakodate_clu,synth_cells,33487
hakodate_clu,timed_endpoints,38160
hakodate_clu,wire_length_um,2.77359e+06
hakodate_clu-eco,bench_cycles_per_hit,2
hakodate_clu-eco,bench_flush_delay_cycles,28
hakodate_clu-eco,bench_lost_hits,0
hakodate_clu-eco,bench_steady_from_ns,25981
hakodate_clu-eco,bench_steady_to_ns,72078
hakodate_clu-eco,cell_area_um2,763581
hakodate_clu-eco,core_area_um2,2.87809e+06
hakodate_clu-eco,die_area_um2,5.85e+06
hakodate_clu-eco,excepted_endpoints,7577
hakodate_clu-eco,exceptions,17
hakodate_clu-eco,hold_slack_ns,0.084653
hakodate_clu-eco,max_delays_ns,8.695
hakodate_clu-eco,multicycles,1
hakodate_clu-eco,period_ns,8.695
hakodate_clu-eco,power_mw,75.0353
hakodate_clu-eco,setup_slack_ns,0.632945
hakodate_clu-eco,synth_cells,33497
hakodate_clu-eco,timed_endpoints,38160
hakodate_clu-eco,wire_length_um,2.77489e+06
