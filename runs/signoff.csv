name,figure,value
hoarfrost_me,bench_cycles,93504
hoarfrost_me,bench_mb_cycles,177
hoarfrost_me,cell_area_um2,714714
hoarfrost_me,core_area_um2,2.45122e+06
hoarfrost_me,die_area_um2,2.52041e+06
hoarfrost_me,excepted_endpoints,5702
hoarfrost_me,exceptions,11
hoarfrost_me,hold_slack_ns,0.063261
hoarfrost_me,max_delays_ns,47.518
hoarfrost_me,period_ns,7.518
hoarfrost_me,power_mw,50.0644
hoarfrost_me,setup_slack_ns,0.880369
hoarfrost_me,synth_cells,29143
hoarfrost_me,timed_endpoints,33972
hoarfrost_me,wire_length_um,2.70748e+06
hoarfrost_me_eco1,bench_cycles,93504
hoarfrost_me_eco1,bench_mb_cycles,177
hoarfrost_me_eco1,cell_area_um2,717886
hoarfrost_me_eco1,core_area_um2,2.45122e+06
hoarfrost_me_eco1,die_area_um2,2.52041e+06
hoarfrost_me_eco1,excepted_endpoints,5758
hoarfrost_me_eco1,exceptions,11
hoarfrost_me_eco1,hold_slack_ns,0.063253
hoarfrost_me_eco1,max_delays_ns,47.518
hoarfrost_me_eco1,period_ns,7.518
hoarfrost_me_eco1,power_mw,50.2715
hoarfrost_me_eco1,setup_slack_ns,0.315956
hoarfrost_me_eco1,synth_cells,29317
hoarfrost_me_eco1,timed_endpoints,34140
hoarfrost_me_eco1,wire_length_um,2.73279e+06
hoarfrost_me_eco2,bench_cycles,93504
hoarfrost_me_eco2,bench_mb_cycles,177
hoarfrost_me_eco2,cell_area_um2,737708
hoarfrost_me_eco2,core_area_um2,2.45122e+06
hoarfrost_me_eco2,die_area_um2,2.52041e+06
hoarfrost_me_eco2,excepted_endpoints,5760
hoarfrost_me_eco2,exceptions,11
hoarfrost_me_eco2,hold_slack_ns,0.063317
hoarfrost_me_eco2,max_delays_ns,47.518
hoarfrost_me_eco2,period_ns,7.518
hoarfrost_me_eco2,power_mw,50.4627
hoarfrost_me_eco2,setup_slack_ns,0.314777
hoarfrost_me_eco2,synth_cells,29388
hoarfrost_me_eco2,timed_endpoints,34146
hoarfrost_me_eco2,wire_length_um,2.74946e+06
hoarfrost_me_portrait,bench_cycles,93504
hoarfrost_me_portrait,bench_mb_cycles,177
hoarfrost_me_portrait,cell_area_um2,735438
hoarfrost_me_portrait,core_area_um2,2.44579e+06
hoarfrost_me_portrait,die_area_um2,2.52041e+06
hoarfrost_me_portrait,excepted_endpoints,5763
hoarfrost_me_portrait,exceptions,11
hoarfrost_me_portrait,hold_slack_ns,0.050941
hoarfrost_me_portrait,max_delays_ns,47.518
hoarfrost_me_portrait,period_ns,7.518
hoarfrost_me_portrait,power_mw,50.8477
hoarfrost_me_portrait,setup_slack_ns,0.88976
hoarfrost_me_portrait,synth_cells,29388
hoarfrost_me_portrait,timed_endpoints,34147
hoarfrost_me_portrait,wire_length_um,2.67224e+06
hoarfrost_me_portrait_eco3,bench_cycles,93504
hoarfrost_me_portrait_eco3,bench_mb_cycles,177
hoarfrost_me_portrait_eco3,cell_area_um2,735438
hoarfrost_me_portrait_eco3,core_area_um2,2.44579e+06
hoarfrost_me_portrait_eco3,die_area_um2,2.52041e+06
hoarfrost_me_portrait_eco3,excepted_endpoints,5776
hoarfrost_me_portrait_eco3,exceptions,11
hoarfrost_me_portrait_eco3,hold_slack_ns,0.05067
hoarfrost_me_portrait_eco3,max_delays_ns,47.518
hoarfrost_me_portrait_eco3,period_ns,7.518
hoarfrost_me_portrait_eco3,power_mw,50.8461
hoarfrost_me_portrait_eco3,setup_slack_ns,0.889184
hoarfrost_me_portrait_eco3,synth_cells,29465
hoarfrost_me_portrait_eco3,timed_endpoints,34163
hoarfrost_me_portrait_eco3,wire_length_um,2.68094e+06
hoarfrost_me_s160,bench_cycles,93521
hoarfrost_me_s160,bench_mb_cycles,176.9
hoarfrost_me_s160,cell_area_um2,719765
hoarfrost_me_s160,core_area_um2,2.45122e+06
hoarfrost_me_s160,die_area_um2,2.52041e+06
hoarfrost_me_s160,excepted_endpoints,5758
hoarfrost_me_s160,exceptions,11
hoarfrost_me_s160,hold_slack_ns,0.084798
hoarfrost_me_s160,max_delays_ns,46.25
hoarfrost_me_s160,period_ns,6.25
hoarfrost_me_s160,power_mw,60.8998
hoarfrost_me_s160,setup_slack_ns,0.364804
hoarfrost_me_s160,synth_cells,29274
hoarfrost_me_s160,timed_endpoints,34140
hoarfrost_me_s160,wire_length_um,2.7061e+06
hoarfrost_me_spares,bench_cycles,93504
hoarfrost_me_spares,bench_mb_cycles,177
hoarfrost_me_spares,cell_area_um2,737708
hoarfrost_me_spares,core_area_um2,2.45122e+06
hoarfrost_me_spares,die_area_um2,2.52041e+06
hoarfrost_me_spares,excepted_endpoints,5758
hoarfrost_me_spares,exceptions,11
hoarfrost_me_spares,hold_slack_ns,0.063257
hoarfrost_me_spares,max_delays_ns,47.518
hoarfrost_me_spares,period_ns,7.518
hoarfrost_me_spares,power_mw,50.4609
hoarfrost_me_spares,setup_slack_ns,0.314773
hoarfrost_me_spares,synth_cells,29317
hoarfrost_me_spares,timed_endpoints,34140
hoarfrost_me_spares,wire_length_um,2.74763e+06
