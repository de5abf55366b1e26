name,figure,value
dsr,bench_clean_cycles_per_pixel,2
dsr,bench_cycles,63990
dsr,bench_dirty_cycles_per_pixel,3.5063
dsr,bench_mix_cycles_per_pixel,2.2122
dsr,cell_area_um2,1.67959e+06
dsr,core_area_um2,5.00311e+06
dsr,die_area_um2,5.04143e+06
dsr,excepted_endpoints,22668
dsr,exceptions,10
dsr,hold_slack_ns,0.083686
dsr,max_delays_ns,47.8125
dsr,period_ns,7.8125
dsr,power_mw,96.2337
dsr,setup_slack_ns,0.300045
dsr,synth_cells,99996
dsr,timed_endpoints,54871
dsr,wire_length_um,8.59299e+06
