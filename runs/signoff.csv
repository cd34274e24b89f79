name,figure,value
hakodate_clu,bench_cycles_per_hit,2
hakodate_clu,bench_flush_delay_cycles,28
hakodate_clu,bench_full_bank_cycles_per_hit,2
hakodate_clu,bench_full_bank_lost_hits,0
hakodate_clu,bench_lost_hits,0
hakodate_clu,bench_steady_from_ns,25981
hakodate_clu,bench_steady_to_ns,72078
hakodate_clu,cell_area_um2,782890
hakodate_clu,core_area_um2,2.87809e+06
hakodate_clu,die_area_um2,5.85e+06
hakodate_clu,excepted_endpoints,7735
hakodate_clu,exceptions,19
hakodate_clu,hold_slack_ns,0.084609
hakodate_clu,max_delays_ns,8.695
hakodate_clu,multicycles,1
hakodate_clu,period_ns,8.695
hakodate_clu,power_mw,64.5311
hakodate_clu,setup_slack_ns,0.097641
hakodate_clu,synth_cells,33642
hakodate_clu,timed_endpoints,54097
hakodate_clu,wire_length_um,3.24502e+06
