name,figure,value
dibr,bench_line_cycles,3881
dibr,bench_throttle_cycles,137
dibr,cell_area_um2,4494.37
dibr,core_area_um2,11305.3
dibr,die_area_um2,145523
dibr,excepted_endpoints,20
dibr,exceptions,5
dibr,hold_slack_ns,0.003161
dibr,max_delays_ns,0.84175
dibr,period_ns,0.84175
dibr,power_mw,165.41
dibr,setup_slack_ns,0.024577
dibr,synth_cells,17418
dibr,timed_endpoints,36246
dibr,wire_length_um,488337
view_engine,bench_line_cycles,3881
view_engine,bench_throttle_cycles,137
view_engine,cell_area_um2,6250.49
view_engine,core_area_um2,14001.7
view_engine,die_area_um2,14517.6
view_engine,excepted_endpoints,0
view_engine,exceptions,2
view_engine,hold_slack_ns,0.006907
view_engine,period_ns,0.84175
view_engine,power_mw,18.7343
view_engine,setup_slack_ns,0.019862
view_engine,synth_cells,30706
view_engine,timed_endpoints,39120
view_engine,wire_length_um,276706
