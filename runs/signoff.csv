name,figure,value
eq_channel,bench_symbols_per_clock,1
eq_channel,cell_area_um2,12915.1
eq_channel,core_area_um2,18216.4
eq_channel,die_area_um2,18845.3
eq_channel,excepted_endpoints,282
eq_channel,exceptions,20
eq_channel,hold_slack_ns,0.010995
eq_channel,max_delays_ns,1.59967
eq_channel,period_ns,0.66667
eq_channel,power_mw,69.3319
eq_channel,setup_slack_ns,0.014985
eq_channel,synth_cells,84444
eq_channel,timed_endpoints,40818
eq_channel,wire_length_um,378390
eq_top,bench_symbols_per_clock,1
eq_top,cell_area_um2,2249.3
eq_top,core_area_um2,141541
eq_top,die_area_um2,143178
eq_top,excepted_endpoints,732
eq_top,exceptions,20
eq_top,hold_slack_ns,0.009444
eq_top,max_delays_ns,3.5
eq_top,period_ns,0.66667
eq_top,power_mw,359.759
eq_top,setup_slack_ns,0.033818
eq_top,synth_cells,6467
eq_top,timed_endpoints,11580
eq_top,wire_length_um,262596
