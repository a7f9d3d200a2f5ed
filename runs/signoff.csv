name,figure,value
wicker_tge,bench_mdesc_per_s,530.2
wicker_tge,cell_area_um2,9345.12
wicker_tge,core_area_um2,22737.8
wicker_tge,die_area_um2,24361.4
wicker_tge,excepted_endpoints,780
wicker_tge,exceptions,19
wicker_tge,hold_slack_ns,0.00846
wicker_tge,max_delays_ns,10.943
wicker_tge,period_ns,0.943
wicker_tge,power_mw,65.9652
wicker_tge,setup_slack_ns,0.026895
wicker_tge,synth_cells,58870
wicker_tge,timed_endpoints,42160
wicker_tge,wire_length_um,581026
