name,figure,value
dfp,bench_accept_pct,100
dfp,bench_accept_pct_single,100
dfp,bench_accept_pct_steal,100
dfp,bench_row_cycles,255
dfp,cell_area_um2,507233
dfp,core_area_um2,3.5217e+06
dfp,die_area_um2,3.60388e+06
dfp,excepted_endpoints,5066
dfp,exceptions,12
dfp,hold_slack_ns,0.11921
dfp,max_delays_ns,12.5
dfp,period_ns,13
dfp,power_mw,95.9742
dfp,setup_slack_ns,0.89794
dfp,synth_cells,39146
dfp,timed_endpoints,37367
dfp,wire_length_um,2.55132e+06
