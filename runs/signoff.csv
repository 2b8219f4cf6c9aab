name,figure,value
hoarfrost_me,bench_cycles,93504
hoarfrost_me,bench_mb_cycles,177
hoarfrost_me,cell_area_um2,715870
hoarfrost_me,core_area_um2,2.45122e+06
hoarfrost_me,die_area_um2,2.52041e+06
hoarfrost_me,excepted_endpoints,5647
hoarfrost_me,exceptions,11
hoarfrost_me,hold_slack_ns,0.04903
hoarfrost_me,max_delays_ns,47.518
hoarfrost_me,period_ns,7.518
hoarfrost_me,power_mw,49.9496
hoarfrost_me,setup_slack_ns,0.809163
hoarfrost_me,synth_cells,29155
hoarfrost_me,timed_endpoints,33947
hoarfrost_me,wire_length_um,2.6967e+06
hoarfrost_me_eco1,bench_cycles,93504
hoarfrost_me_eco1,bench_mb_cycles,177
hoarfrost_me_eco1,cell_area_um2,720377
hoarfrost_me_eco1,core_area_um2,2.45122e+06
hoarfrost_me_eco1,die_area_um2,2.52041e+06
hoarfrost_me_eco1,excepted_endpoints,5703
hoarfrost_me_eco1,exceptions,11
hoarfrost_me_eco1,hold_slack_ns,0.049223
hoarfrost_me_eco1,max_delays_ns,47.518
hoarfrost_me_eco1,period_ns,7.518
hoarfrost_me_eco1,power_mw,50.1381
hoarfrost_me_eco1,setup_slack_ns,0.799017
hoarfrost_me_eco1,synth_cells,29349
hoarfrost_me_eco1,timed_endpoints,34115
hoarfrost_me_eco1,wire_length_um,2.73081e+06
hoarfrost_me_eco2,bench_cycles,93504
hoarfrost_me_eco2,bench_mb_cycles,177
hoarfrost_me_eco2,cell_area_um2,742095
hoarfrost_me_eco2,core_area_um2,2.45122e+06
hoarfrost_me_eco2,die_area_um2,2.52041e+06
hoarfrost_me_eco2,excepted_endpoints,5705
hoarfrost_me_eco2,exceptions,11
hoarfrost_me_eco2,hold_slack_ns,0.049212
hoarfrost_me_eco2,max_delays_ns,47.518
hoarfrost_me_eco2,period_ns,7.518
hoarfrost_me_eco2,power_mw,50.4376
hoarfrost_me_eco2,setup_slack_ns,0.793096
hoarfrost_me_eco2,synth_cells,29217
hoarfrost_me_eco2,timed_endpoints,34121
hoarfrost_me_eco2,wire_length_um,2.75011e+06
hoarfrost_me_portrait,bench_cycles,93504
hoarfrost_me_portrait,bench_mb_cycles,177
hoarfrost_me_portrait,cell_area_um2,736030
hoarfrost_me_portrait,core_area_um2,2.44579e+06
hoarfrost_me_portrait,die_area_um2,2.52041e+06
hoarfrost_me_portrait,excepted_endpoints,5706
hoarfrost_me_portrait,exceptions,11
hoarfrost_me_portrait,hold_slack_ns,0.053886
hoarfrost_me_portrait,max_delays_ns,47.518
hoarfrost_me_portrait,period_ns,7.518
hoarfrost_me_portrait,power_mw,50.8999
hoarfrost_me_portrait,setup_slack_ns,1.12827
hoarfrost_me_portrait,synth_cells,29217
hoarfrost_me_portrait,timed_endpoints,34122
hoarfrost_me_portrait,wire_length_um,2.71163e+06
hoarfrost_me_portrait_eco3,bench_cycles,93504
hoarfrost_me_portrait_eco3,bench_mb_cycles,177
hoarfrost_me_portrait_eco3,cell_area_um2,736030
hoarfrost_me_portrait_eco3,core_area_um2,2.44579e+06
hoarfrost_me_portrait_eco3,die_area_um2,2.52041e+06
hoarfrost_me_portrait_eco3,excepted_endpoints,5719
hoarfrost_me_portrait_eco3,exceptions,11
hoarfrost_me_portrait_eco3,hold_slack_ns,0.053908
hoarfrost_me_portrait_eco3,max_delays_ns,47.518
hoarfrost_me_portrait_eco3,period_ns,7.518
hoarfrost_me_portrait_eco3,power_mw,50.8973
hoarfrost_me_portrait_eco3,setup_slack_ns,1.12821
hoarfrost_me_portrait_eco3,synth_cells,29316
hoarfrost_me_portrait_eco3,timed_endpoints,34140
hoarfrost_me_portrait_eco3,wire_length_um,2.71626e+06
hoarfrost_me_s160,bench_cycles,93521
hoarfrost_me_s160,bench_mb_cycles,176.9
hoarfrost_me_s160,cell_area_um2,720028
hoarfrost_me_s160,core_area_um2,2.45122e+06
hoarfrost_me_s160,die_area_um2,2.52041e+06
hoarfrost_me_s160,excepted_endpoints,5703
hoarfrost_me_s160,exceptions,11
hoarfrost_me_s160,hold_slack_ns,0.075209
hoarfrost_me_s160,max_delays_ns,46.25
hoarfrost_me_s160,period_ns,6.25
hoarfrost_me_s160,power_mw,60.6914
hoarfrost_me_s160,setup_slack_ns,0.366378
hoarfrost_me_s160,synth_cells,29354
hoarfrost_me_s160,timed_endpoints,34115
hoarfrost_me_s160,wire_length_um,2.68504e+06
hoarfrost_me_spares,bench_cycles,93504
hoarfrost_me_spares,bench_mb_cycles,177
hoarfrost_me_spares,cell_area_um2,742095
hoarfrost_me_spares,core_area_um2,2.45122e+06
hoarfrost_me_spares,die_area_um2,2.52041e+06
hoarfrost_me_spares,excepted_endpoints,5703
hoarfrost_me_spares,exceptions,11
hoarfrost_me_spares,hold_slack_ns,0.049212
hoarfrost_me_spares,max_delays_ns,47.518
hoarfrost_me_spares,period_ns,7.518
hoarfrost_me_spares,power_mw,50.4419
hoarfrost_me_spares,setup_slack_ns,0.793096
hoarfrost_me_spares,synth_cells,29349
hoarfrost_me_spares,timed_endpoints,34115
hoarfrost_me_spares,wire_length_um,2.74788e+06
