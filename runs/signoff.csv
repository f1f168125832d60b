name,figure,value
tbe,bench_cycles,11199
tbe,bench_throughput_pct,64.35
tbe,bench_wide_throughput_pct,32.28
tbe,cell_area_um2,1.9466e+06
tbe,core_area_um2,6.83353e+06
tbe,die_area_um2,6.9551e+06
tbe,excepted_endpoints,3150
tbe,exceptions,15
tbe,hold_slack_ns,-0.175171
tbe,max_delays_ns,47.142
tbe,period_ns,7.142
tbe,power_mw,212.79
tbe,setup_slack_ns,-1.04157
tbe,synth_cells,79325
tbe,timed_endpoints,102757
tbe,wire_length_um,8.15051e+06
tbe_split,bench_cycles,11199
tbe_split,bench_throughput_pct,64.35
tbe_split,bench_wide_throughput_pct,32.28
tbe_split,cell_area_um2,338767
tbe_split,core_area_um2,712958
tbe_split,die_area_um2,751996
tbe_split,excepted_endpoints,0
tbe_split,exceptions,2
tbe_split,hold_slack_ns,0.021478
tbe_split,period_ns,7.142
tbe_split,power_mw,30.3593
tbe_split,setup_slack_ns,0.326953
tbe_split,synth_cells,15205
tbe_split,timed_endpoints,10662
tbe_split,wire_length_um,1.02919e+06
