name,figure,value
hoarfrost_me,bench_cycles,93397
hoarfrost_me,bench_mb_cycles,176.8
hoarfrost_me,cell_area_um2,738742
hoarfrost_me,core_area_um2,2.45122e+06
hoarfrost_me,die_area_um2,2.52041e+06
hoarfrost_me,excepted_endpoints,5558
hoarfrost_me,exceptions,11
hoarfrost_me,hold_slack_ns,0.080524
hoarfrost_me,max_delays_ns,47.518
hoarfrost_me,period_ns,7.518
hoarfrost_me,power_mw,49.2311
hoarfrost_me,setup_slack_ns,0.255266
hoarfrost_me,synth_cells,29117
hoarfrost_me,timed_endpoints,33830
hoarfrost_me,wire_length_um,2.65124e+06
