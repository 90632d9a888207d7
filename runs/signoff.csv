name,figure,value
eq_channel,bench_symbols_per_clock,1
eq_channel,cell_area_um2,12930.9
eq_channel,core_area_um2,18216.4
eq_channel,die_area_um2,18845.3
eq_channel,excepted_endpoints,282
eq_channel,exceptions,20
eq_channel,hold_slack_ns,0.006479
eq_channel,max_delays_ns,1.59967
eq_channel,period_ns,0.66667
eq_channel,power_mw,70.5759
eq_channel,setup_slack_ns,0.004736
eq_channel,synth_cells,82868
eq_channel,timed_endpoints,40818
eq_channel,wire_length_um,378867
eq_top,bench_symbols_per_clock,1
eq_top,cell_area_um2,2368.21
eq_top,core_area_um2,141541
eq_top,die_area_um2,143178
eq_top,excepted_endpoints,748
eq_top,exceptions,20
eq_top,hold_slack_ns,0.009961
eq_top,max_delays_ns,3.5
eq_top,period_ns,0.66667
eq_top,power_mw,365.62
eq_top,setup_slack_ns,0.033596
eq_top,synth_cells,6589
eq_top,timed_endpoints,11652
eq_top,wire_length_um,271812
