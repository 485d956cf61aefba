name,figure,value
cuanza,bench_conflict_free_stalls,0
cuanza,bench_sustained_rate,0.9998
cuanza,cell_area_um2,623600
cuanza,core_area_um2,8.99118e+06
cuanza,die_area_um2,1.35424e+07
cuanza,excepted_endpoints,886
cuanza,exceptions,14
cuanza,hold_slack_ns,0.068081
cuanza,max_delays_ns,65
cuanza,period_ns,11.764
cuanza,power_mw,131.464
cuanza,setup_slack_ns,0.304603
cuanza,synth_cells,30324
cuanza,timed_endpoints,54385
cuanza,wire_length_um,3.06817e+06
cuanza-eco,bench_conflict_free_stalls,0
cuanza-eco,bench_sustained_rate,0.9998
cuanza-eco,cell_area_um2,627726
cuanza-eco,core_area_um2,8.99118e+06
cuanza-eco,die_area_um2,1.35424e+07
cuanza-eco,excepted_endpoints,886
cuanza-eco,exceptions,15
cuanza-eco,hold_slack_ns,0.047427
cuanza-eco,max_delays_ns,65
cuanza-eco,period_ns,11.764
cuanza-eco,power_mw,131.88
cuanza-eco,setup_slack_ns,0.339485
cuanza-eco,synth_cells,30279
cuanza-eco,timed_endpoints,49415
cuanza-eco,wire_length_um,3.06011e+06
cuanza100,bench_conflict_free_stalls,0
cuanza100,bench_sustained_rate,1
cuanza100,cell_area_um2,628724
cuanza100,core_area_um2,8.99118e+06
cuanza100,die_area_um2,1.35424e+07
cuanza100,excepted_endpoints,870
cuanza100,exceptions,16
cuanza100,hold_slack_ns,0.097825
cuanza100,max_delays_ns,65
cuanza100,period_ns,10
cuanza100,power_mw,142.508
cuanza100,setup_slack_ns,0.174912
cuanza100,synth_cells,30152
cuanza100,timed_endpoints,53937
cuanza100,wire_length_um,3.10791e+06
