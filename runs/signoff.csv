name,figure,value
dfp,bench_accept_pct,100
dfp,bench_accept_pct_single,100
dfp,bench_accept_pct_steal,100
dfp,bench_row_cycles,255
dfp,cell_area_um2,515707
dfp,core_area_um2,3.5217e+06
dfp,die_area_um2,3.60388e+06
dfp,excepted_endpoints,5047
dfp,exceptions,14
dfp,hold_slack_ns,0.051551
dfp,max_delays_ns,12.5
dfp,period_ns,13
dfp,power_mw,123.509
dfp,setup_slack_ns,-6.5208
dfp,synth_cells,39146
dfp,timed_endpoints,37365
dfp,wire_length_um,2.57703e+06
dfp100,bench_accept_pct,100
dfp100,bench_accept_pct_single,100
dfp100,bench_accept_pct_steal,100
dfp100,bench_row_cycles,255
dfp100,cell_area_um2,545239
dfp100,core_area_um2,3.5217e+06
dfp100,die_area_um2,3.60388e+06
dfp100,excepted_endpoints,5047
dfp100,exceptions,14
dfp100,hold_slack_ns,-0.001648
dfp100,max_delays_ns,10
dfp100,period_ns,10
dfp100,power_mw,152.952
dfp100,setup_slack_ns,-8.43634
dfp100,synth_cells,42000
dfp100,timed_endpoints,38725
dfp100,wire_length_um,2.78923e+06
dfp100_sram,bench_accept_pct,100
dfp100_sram,bench_accept_pct_single,100
dfp100_sram,bench_accept_pct_steal,100
dfp100_sram,bench_row_cycles,255
dfp100_sram,cell_area_um2,545254
dfp100_sram,core_area_um2,3.5217e+06
dfp100_sram,die_area_um2,3.60388e+06
dfp100_sram,eco_cells_spent,214
dfp100_sram,excepted_endpoints,5047
dfp100_sram,exceptions,14
dfp100_sram,hold_slack_ns,0.040176
dfp100_sram,max_delays_ns,10
dfp100_sram,period_ns,10
dfp100_sram,power_mw,153.175
dfp100_sram,setup_slack_ns,-7.9815
dfp100_sram,synth_cells,42000
dfp100_sram,timed_endpoints,38725
dfp100_sram,wire_length_um,2.83716e+06
dfp4,bench_accept_pct,100
dfp4,bench_accept_pct_single,100
dfp4,bench_accept_pct_steal,100
dfp4,bench_row_cycles,255
dfp4,cell_area_um2,631678
dfp4,core_area_um2,5.41785e+06
dfp4,die_area_um2,5.51967e+06
dfp4,excepted_endpoints,5521
dfp4,exceptions,14
dfp4,hold_slack_ns,-0.058337
dfp4,max_delays_ns,12.5
dfp4,period_ns,13
dfp4,power_mw,200.032
dfp4,setup_slack_ns,-6.19984
dfp4,synth_cells,45179
dfp4,timed_endpoints,46727
dfp4,wire_length_um,3.42131e+06
dfp4_eco,bench_accept_pct,100
dfp4_eco,bench_accept_pct_single,100
dfp4_eco,bench_accept_pct_steal,100
dfp4_eco,bench_row_cycles,255
dfp4_eco,cell_area_um2,631678
dfp4_eco,core_area_um2,5.41785e+06
dfp4_eco,die_area_um2,5.51967e+06
dfp4_eco,eco_cells_spent,0
dfp4_eco,excepted_endpoints,5521
dfp4_eco,exceptions,14
dfp4_eco,hold_slack_ns,-0.058337
dfp4_eco,max_delays_ns,12.5
dfp4_eco,period_ns,12.5
dfp4_eco,power_mw,201.496
dfp4_eco,setup_slack_ns,-6.44984
dfp4_eco,synth_cells,45179
dfp4_eco,timed_endpoints,46727
dfp4_eco,wire_length_um,3.42131e+06
dfp4_eco_sram,bench_accept_pct,100
dfp4_eco_sram,bench_accept_pct_single,100
dfp4_eco_sram,bench_accept_pct_steal,100
dfp4_eco_sram,bench_row_cycles,255
dfp4_eco_sram,cell_area_um2,631732
dfp4_eco_sram,core_area_um2,5.41785e+06
dfp4_eco_sram,die_area_um2,5.51967e+06
dfp4_eco_sram,eco_cells_spent,48
dfp4_eco_sram,excepted_endpoints,5521
dfp4_eco_sram,exceptions,14
dfp4_eco_sram,hold_slack_ns,0.050122
dfp4_eco_sram,max_delays_ns,12.5
dfp4_eco_sram,period_ns,12.5
dfp4_eco_sram,power_mw,201.499
dfp4_eco_sram,setup_slack_ns,-5.99385
dfp4_eco_sram,synth_cells,45179
dfp4_eco_sram,timed_endpoints,46727
dfp4_eco_sram,wire_length_um,3.42316e+06
dfp4_sram,bench_accept_pct,100
dfp4_sram,bench_accept_pct_single,100
dfp4_sram,bench_accept_pct_steal,100
dfp4_sram,bench_row_cycles,255
dfp4_sram,cell_area_um2,632185
dfp4_sram,core_area_um2,5.41785e+06
dfp4_sram,die_area_um2,5.51967e+06
dfp4_sram,eco_cells_spent,489
dfp4_sram,excepted_endpoints,5521
dfp4_sram,exceptions,14
dfp4_sram,hold_slack_ns,0.026391
dfp4_sram,max_delays_ns,12.5
dfp4_sram,period_ns,13
dfp4_sram,power_mw,200.692
dfp4_sram,setup_slack_ns,-5.38175
dfp4_sram,synth_cells,45179
dfp4_sram,timed_endpoints,46727
dfp4_sram,wire_length_um,3.52386e+06
dfp_eco,bench_accept_pct,100
dfp_eco,bench_accept_pct_single,100
dfp_eco,bench_accept_pct_steal,100
dfp_eco,bench_row_cycles,255
dfp_eco,cell_area_um2,515707
dfp_eco,core_area_um2,3.5217e+06
dfp_eco,die_area_um2,3.60388e+06
dfp_eco,eco_cells_spent,0
dfp_eco,excepted_endpoints,5047
dfp_eco,exceptions,14
dfp_eco,hold_slack_ns,0.051551
dfp_eco,max_delays_ns,12.5
dfp_eco,period_ns,12.5
dfp_eco,power_mw,124.581
dfp_eco,setup_slack_ns,-6.7708
dfp_eco,synth_cells,39146
dfp_eco,timed_endpoints,37365
dfp_eco,wire_length_um,2.57703e+06
dfp_eco_sram,bench_accept_pct,100
dfp_eco_sram,bench_accept_pct_single,100
dfp_eco_sram,bench_accept_pct_steal,100
dfp_eco_sram,bench_row_cycles,255
dfp_eco_sram,cell_area_um2,515651
dfp_eco_sram,core_area_um2,3.5217e+06
dfp_eco_sram,die_area_um2,3.60388e+06
dfp_eco_sram,eco_cells_spent,19
dfp_eco_sram,excepted_endpoints,5047
dfp_eco_sram,exceptions,14
dfp_eco_sram,hold_slack_ns,0.051551
dfp_eco_sram,max_delays_ns,12.5
dfp_eco_sram,period_ns,12.5
dfp_eco_sram,power_mw,124.574
dfp_eco_sram,setup_slack_ns,-6.31477
dfp_eco_sram,synth_cells,39146
dfp_eco_sram,timed_endpoints,37365
dfp_eco_sram,wire_length_um,2.5774e+06
dfp_rev11,bench_accept_pct,100
dfp_rev11,bench_accept_pct_single,100
dfp_rev11,bench_accept_pct_steal,100
dfp_rev11,bench_row_cycles,255
dfp_rev11,cell_area_um2,515707
dfp_rev11,core_area_um2,3.5217e+06
dfp_rev11,die_area_um2,3.60388e+06
dfp_rev11,excepted_endpoints,5047
dfp_rev11,exceptions,14
dfp_rev11,hold_slack_ns,0.044771
dfp_rev11,max_delays_ns,12.5
dfp_rev11,period_ns,12.5
dfp_rev11,power_mw,124.592
dfp_rev11,setup_slack_ns,-6.78338
dfp_rev11,synth_cells,39286
dfp_rev11,timed_endpoints,37365
dfp_rev11,wire_length_um,2.58311e+06
dfp_sram,bench_accept_pct,100
dfp_sram,bench_accept_pct_single,100
dfp_sram,bench_accept_pct_steal,100
dfp_sram,bench_row_cycles,255
dfp_sram,cell_area_um2,515690
dfp_sram,core_area_um2,3.5217e+06
dfp_sram,die_area_um2,3.60388e+06
dfp_sram,eco_cells_spent,300
dfp_sram,excepted_endpoints,5047
dfp_sram,exceptions,14
dfp_sram,hold_slack_ns,0.053455
dfp_sram,max_delays_ns,12.5
dfp_sram,period_ns,13
dfp_sram,power_mw,123.831
dfp_sram,setup_slack_ns,-6.06066
dfp_sram,synth_cells,39146
dfp_sram,timed_endpoints,37365
dfp_sram,wire_length_um,2.64842e+06
