name,figure,value
palmas_toe,bench_cycles,3534
palmas_toe,bench_cycles_per_packet,4
palmas_toe,bench_descriptor_latency,10
palmas_toe,cell_area_um2,15746.7
palmas_toe,core_area_um2,58439.4
palmas_toe,die_area_um2,60555.8
palmas_toe,excepted_endpoints,20
palmas_toe,exceptions,6
palmas_toe,hold_slack_ns,0.001909
palmas_toe,max_delays_ns,0.8
palmas_toe,period_ns,0.8695
palmas_toe,power_mw,158.567
palmas_toe,setup_slack_ns,0.005492
palmas_toe,synth_cells,79762
palmas_toe,timed_endpoints,89089
palmas_toe,wire_length_um,1.14534e+06
palmas_toe_eco,bench_cycles,3534
palmas_toe_eco,bench_cycles_per_packet,4
palmas_toe_eco,bench_descriptor_latency,10
palmas_toe_eco,cell_area_um2,15751.9
palmas_toe_eco,core_area_um2,58439.4
palmas_toe_eco,die_area_um2,60555.8
palmas_toe_eco,eco_changed_pct,0.431978
palmas_toe_eco,excepted_endpoints,20
palmas_toe_eco,exceptions,6
palmas_toe_eco,hold_slack_ns,0.001191
palmas_toe_eco,max_delays_ns,0.8
palmas_toe_eco,period_ns,0.84
palmas_toe_eco,power_mw,161.692
palmas_toe_eco,setup_slack_ns,0.01053
palmas_toe_eco,synth_cells,79762
palmas_toe_eco,timed_endpoints,89089
palmas_toe_eco,wire_length_um,1.14554e+06
palmas_toe_metal,bench_cycles,3534
palmas_toe_metal,bench_cycles_per_packet,4
palmas_toe_metal,bench_descriptor_latency,10
palmas_toe_metal,cell_area_um2,15751.9
palmas_toe_metal,core_area_um2,58439.4
palmas_toe_metal,die_area_um2,60555.8
palmas_toe_metal,excepted_endpoints,20
palmas_toe_metal,exceptions,6
palmas_toe_metal,hold_slack_ns,0.001192
palmas_toe_metal,max_delays_ns,0.8
palmas_toe_metal,period_ns,0.84
palmas_toe_metal,power_mw,161.692
palmas_toe_metal,setup_slack_ns,0.010486
palmas_toe_metal,synth_cells,79644
palmas_toe_metal,timed_endpoints,89089
palmas_toe_metal,wire_length_um,1.14591e+06
