name,figure,value
dibr,bench_line_cycles,3881
dibr,bench_throttle_cycles,137
dibr,cell_area_um2,4936.04
dibr,core_area_um2,11305.3
dibr,die_area_um2,145523
dibr,excepted_endpoints,20
dibr,exceptions,5
dibr,hold_slack_ns,0.002154
dibr,max_delays_ns,0.84175
dibr,period_ns,0.84175
dibr,power_mw,202.341
dibr,setup_slack_ns,0.037905
dibr,synth_cells,17418
dibr,timed_endpoints,36070
dibr,wire_length_um,478863
dibr_eco,bench_line_cycles,3881
dibr_eco,bench_throttle_cycles,137
dibr_eco,cell_area_um2,4435.7
dibr_eco,core_area_um2,11305.3
dibr_eco,die_area_um2,145523
dibr_eco,excepted_endpoints,20
dibr_eco,exceptions,5
dibr_eco,hold_slack_ns,0.003766
dibr_eco,max_delays_ns,0.84175
dibr_eco,period_ns,0.84175
dibr_eco,power_mw,206.006
dibr_eco,setup_slack_ns,0.05874
dibr_eco,synth_cells,17418
dibr_eco,timed_endpoints,36246
dibr_eco,wire_length_um,480122
view_engine,bench_line_cycles,3881
view_engine,bench_throttle_cycles,137
view_engine,cell_area_um2,5981.17
view_engine,core_area_um2,14001.7
view_engine,die_area_um2,14517.6
view_engine,excepted_endpoints,0
view_engine,exceptions,2
view_engine,hold_slack_ns,0.007973
view_engine,period_ns,0.84175
view_engine,power_mw,23.7992
view_engine,setup_slack_ns,0.023411
view_engine,synth_cells,29947
view_engine,timed_endpoints,38336
view_engine,wire_length_um,266534
view_engine_eco,bench_line_cycles,3881
view_engine_eco,bench_throttle_cycles,137
view_engine_eco,cell_area_um2,6085.18
view_engine_eco,core_area_um2,14001.7
view_engine_eco,die_area_um2,14517.6
view_engine_eco,excepted_endpoints,0
view_engine_eco,exceptions,2
view_engine_eco,hold_slack_ns,0.007442
view_engine_eco,period_ns,0.84175
view_engine_eco,power_mw,23.8099
view_engine_eco,setup_slack_ns,0.035799
view_engine_eco,synth_cells,30151
view_engine_eco,timed_endpoints,38610
view_engine_eco,wire_length_um,267713
