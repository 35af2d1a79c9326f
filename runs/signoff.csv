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
palmas_toe_eco,cell_area_um2,15750.1
palmas_toe_eco,core_area_um2,58439.4
palmas_toe_eco,die_area_um2,60555.8
palmas_toe_eco,eco_changed_pct,0.387776
palmas_toe_eco,excepted_endpoints,20
palmas_toe_eco,exceptions,6
palmas_toe_eco,hold_slack_ns,0.001143
palmas_toe_eco,max_delays_ns,0.8
palmas_toe_eco,period_ns,0.84
palmas_toe_eco,power_mw,161.689
palmas_toe_eco,setup_slack_ns,0.013679
palmas_toe_eco,synth_cells,79762
palmas_toe_eco,timed_endpoints,89089
palmas_toe_eco,wire_length_um,1.14562e+06
palmas_toe_metal,bench_cycles,3534
palmas_toe_metal,bench_cycles_per_packet,4
palmas_toe_metal,bench_descriptor_latency,10
palmas_toe_metal,cell_area_um2,15750.1
palmas_toe_metal,core_area_um2,58439.4
palmas_toe_metal,die_area_um2,60555.8
palmas_toe_metal,excepted_endpoints,20
palmas_toe_metal,exceptions,6
palmas_toe_metal,hold_slack_ns,0.001143
palmas_toe_metal,max_delays_ns,0.8
palmas_toe_metal,period_ns,0.84
palmas_toe_metal,power_mw,161.69
palmas_toe_metal,setup_slack_ns,-0.040401
palmas_toe_metal,synth_cells,79644
palmas_toe_metal,timed_endpoints,89089
palmas_toe_metal,wire_length_um,1.14597e+06
