name,figure,value
hoarfrost_me,bench_cycles,93504
hoarfrost_me,bench_mb_cycles,177
hoarfrost_me,cell_area_um2,714418
hoarfrost_me,core_area_um2,2.45122e+06
hoarfrost_me,die_area_um2,2.52041e+06
hoarfrost_me,excepted_endpoints,5657
hoarfrost_me,exceptions,11
hoarfrost_me,hold_slack_ns,0.079513
hoarfrost_me,max_delays_ns,47.518
hoarfrost_me,period_ns,7.518
hoarfrost_me,power_mw,49.9833
hoarfrost_me,setup_slack_ns,0.987566
hoarfrost_me,synth_cells,29120
hoarfrost_me,timed_endpoints,33948
hoarfrost_me,wire_length_um,2.62443e+06
hoarfrost_me_eco1,bench_cycles,93504
hoarfrost_me_eco1,bench_mb_cycles,177
hoarfrost_me_eco1,cell_area_um2,717608
hoarfrost_me_eco1,core_area_um2,2.45122e+06
hoarfrost_me_eco1,die_area_um2,2.52041e+06
hoarfrost_me_eco1,excepted_endpoints,5713
hoarfrost_me_eco1,exceptions,11
hoarfrost_me_eco1,hold_slack_ns,0.079192
hoarfrost_me_eco1,max_delays_ns,47.518
hoarfrost_me_eco1,period_ns,7.518
hoarfrost_me_eco1,power_mw,50.163
hoarfrost_me_eco1,setup_slack_ns,0.97077
hoarfrost_me_eco1,synth_cells,29267
hoarfrost_me_eco1,timed_endpoints,34116
hoarfrost_me_eco1,wire_length_um,2.64674e+06
hoarfrost_me_eco2,bench_cycles,93504
hoarfrost_me_eco2,bench_mb_cycles,177
hoarfrost_me_eco2,cell_area_um2,736396
hoarfrost_me_eco2,core_area_um2,2.45122e+06
hoarfrost_me_eco2,die_area_um2,2.52041e+06
hoarfrost_me_eco2,excepted_endpoints,5715
hoarfrost_me_eco2,exceptions,11
hoarfrost_me_eco2,hold_slack_ns,0.079216
hoarfrost_me_eco2,max_delays_ns,47.518
hoarfrost_me_eco2,period_ns,7.518
hoarfrost_me_eco2,power_mw,50.4429
hoarfrost_me_eco2,setup_slack_ns,0.94643
hoarfrost_me_eco2,synth_cells,29301
hoarfrost_me_eco2,timed_endpoints,34122
hoarfrost_me_eco2,wire_length_um,2.66257e+06
hoarfrost_me_portrait,bench_cycles,93504
hoarfrost_me_portrait,bench_mb_cycles,177
hoarfrost_me_portrait,cell_area_um2,747293
hoarfrost_me_portrait,core_area_um2,2.44579e+06
hoarfrost_me_portrait,die_area_um2,2.52041e+06
hoarfrost_me_portrait,excepted_endpoints,5719
hoarfrost_me_portrait,exceptions,11
hoarfrost_me_portrait,hold_slack_ns,0.027257
hoarfrost_me_portrait,max_delays_ns,47.518
hoarfrost_me_portrait,period_ns,7.518
hoarfrost_me_portrait,power_mw,51.4234
hoarfrost_me_portrait,setup_slack_ns,0.638341
hoarfrost_me_portrait,synth_cells,29301
hoarfrost_me_portrait,timed_endpoints,34124
hoarfrost_me_portrait,wire_length_um,2.70318e+06
hoarfrost_me_portrait_eco3,bench_cycles,93504
hoarfrost_me_portrait_eco3,bench_mb_cycles,177
hoarfrost_me_portrait_eco3,cell_area_um2,747293
hoarfrost_me_portrait_eco3,core_area_um2,2.44579e+06
hoarfrost_me_portrait_eco3,die_area_um2,2.52041e+06
hoarfrost_me_portrait_eco3,excepted_endpoints,5732
hoarfrost_me_portrait_eco3,exceptions,11
hoarfrost_me_portrait_eco3,hold_slack_ns,0.027291
hoarfrost_me_portrait_eco3,max_delays_ns,47.518
hoarfrost_me_portrait_eco3,period_ns,7.518
hoarfrost_me_portrait_eco3,power_mw,51.4216
hoarfrost_me_portrait_eco3,setup_slack_ns,0.631286
hoarfrost_me_portrait_eco3,synth_cells,29287
hoarfrost_me_portrait_eco3,timed_endpoints,34142
hoarfrost_me_portrait_eco3,wire_length_um,2.70746e+06
hoarfrost_me_s160,bench_cycles,93521
hoarfrost_me_s160,bench_mb_cycles,176.9
hoarfrost_me_s160,cell_area_um2,723683
hoarfrost_me_s160,core_area_um2,2.45122e+06
hoarfrost_me_s160,die_area_um2,2.52041e+06
hoarfrost_me_s160,excepted_endpoints,5713
hoarfrost_me_s160,exceptions,11
hoarfrost_me_s160,hold_slack_ns,0.059801
hoarfrost_me_s160,max_delays_ns,46.25
hoarfrost_me_s160,period_ns,6.25
hoarfrost_me_s160,power_mw,60.2556
hoarfrost_me_s160,setup_slack_ns,0.343577
hoarfrost_me_s160,synth_cells,29330
hoarfrost_me_s160,timed_endpoints,34116
hoarfrost_me_s160,wire_length_um,2.74052e+06
hoarfrost_me_spares,bench_cycles,93504
hoarfrost_me_spares,bench_mb_cycles,177
hoarfrost_me_spares,cell_area_um2,736396
hoarfrost_me_spares,core_area_um2,2.45122e+06
hoarfrost_me_spares,die_area_um2,2.52041e+06
hoarfrost_me_spares,excepted_endpoints,5713
hoarfrost_me_spares,exceptions,11
hoarfrost_me_spares,hold_slack_ns,0.079158
hoarfrost_me_spares,max_delays_ns,47.518
hoarfrost_me_spares,period_ns,7.518
hoarfrost_me_spares,power_mw,50.4416
hoarfrost_me_spares,setup_slack_ns,0.94643
hoarfrost_me_spares,synth_cells,29267
hoarfrost_me_spares,timed_endpoints,34116
hoarfrost_me_spares,wire_length_um,2.66067e+06
