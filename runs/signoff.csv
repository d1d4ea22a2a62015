name,figure,value
dibr,bench_line_cycles,3881
dibr,bench_throttle_cycles,137
dibr,cell_area_um2,4478.09
dibr,core_area_um2,11305.3
dibr,die_area_um2,145523
dibr,excepted_endpoints,20
dibr,exceptions,5
dibr,hold_slack_ns,0.004068
dibr,max_delays_ns,0.84175
dibr,period_ns,0.84175
dibr,power_mw,163.596
dibr,setup_slack_ns,0.054878
dibr,synth_cells,17418
dibr,timed_endpoints,36246
dibr,wire_length_um,480348
view_engine,bench_line_cycles,3881
view_engine,bench_throttle_cycles,137
view_engine,cell_area_um2,6218.52
view_engine,core_area_um2,14001.7
view_engine,die_area_um2,14517.6
view_engine,excepted_endpoints,0
view_engine,exceptions,2
view_engine,hold_slack_ns,0.00196
view_engine,period_ns,0.84175
view_engine,power_mw,18.5019
view_engine,setup_slack_ns,0.015875
view_engine,synth_cells,30613
view_engine,timed_endpoints,39128
view_engine,wire_length_um,285385
