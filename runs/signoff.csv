name,figure,value
gemshorn,bench_bist_cycles,1300
gemshorn,bench_event_cycles,437
gemshorn,cell_area_um2,7906.59
gemshorn,core_area_um2,14692.6
gemshorn,die_area_um2,163741
gemshorn,excepted_endpoints,304
gemshorn,exceptions,17
gemshorn,hold_slack_ns,0.010051
gemshorn,max_delays_ns,10.941
gemshorn,period_ns,0.941
gemshorn,power_mw,423.109
gemshorn,setup_slack_ns,0.026637
gemshorn,synth_cells,31989
gemshorn,timed_endpoints,72514
gemshorn,wire_length_um,450565
gemshorn_1125,bench_bist_cycles,1300
gemshorn_1125,bench_event_cycles,432
gemshorn_1125,cell_area_um2,7820.65
gemshorn_1125,core_area_um2,89216.7
gemshorn_1125,die_area_um2,163741
gemshorn_1125,excepted_endpoints,304
gemshorn_1125,exceptions,17
gemshorn_1125,hold_slack_ns,0.008072
gemshorn_1125,max_delays_ns,10.888
gemshorn_1125,period_ns,0.888
gemshorn_1125,power_mw,437.704
gemshorn_1125,setup_slack_ns,0.030461
gemshorn_1125,synth_cells,32441
gemshorn_1125,timed_endpoints,72568
gemshorn_1125,wire_length_um,457725
gemshorn_12,bench_bist_cycles,1300
gemshorn_12,bench_event_cycles,437
gemshorn_12,cell_area_um2,8022.69
gemshorn_12,core_area_um2,14692.6
gemshorn_12,die_area_um2,163741
gemshorn_12,excepted_endpoints,304
gemshorn_12,exceptions,17
gemshorn_12,hold_slack_ns,0.006665
gemshorn_12,max_delays_ns,10.941
gemshorn_12,period_ns,0.941
gemshorn_12,power_mw,423.935
gemshorn_12,setup_slack_ns,0.056566
gemshorn_12,synth_cells,32069
gemshorn_12,timed_endpoints,72568
gemshorn_12,wire_length_um,454495
gemshorn_13,bench_bist_cycles,1300
gemshorn_13,bench_event_cycles,428
gemshorn_13,cell_area_um2,7749.66
gemshorn_13,core_area_um2,14692.6
gemshorn_13,die_area_um2,163741
gemshorn_13,excepted_endpoints,304
gemshorn_13,exceptions,17
gemshorn_13,hold_slack_ns,0.003953
gemshorn_13,max_delays_ns,10.941
gemshorn_13,period_ns,0.941
gemshorn_13,power_mw,420.369
gemshorn_13,setup_slack_ns,0.042153
gemshorn_13,synth_cells,32161
gemshorn_13,timed_endpoints,72568
gemshorn_13,wire_length_um,460400
gemshorn_eco,bench_bist_cycles,1300
gemshorn_eco,bench_event_cycles,437
gemshorn_eco,cell_area_um2,7919.86
gemshorn_eco,core_area_um2,14692.6
gemshorn_eco,die_area_um2,163741
gemshorn_eco,excepted_endpoints,304
gemshorn_eco,exceptions,17
gemshorn_eco,hold_slack_ns,0.007562
gemshorn_eco,max_delays_ns,10.941
gemshorn_eco,period_ns,0.941
gemshorn_eco,power_mw,423.128
gemshorn_eco,setup_slack_ns,0.026631
gemshorn_eco,synth_cells,32143
gemshorn_eco,timed_endpoints,72562
gemshorn_eco,wire_length_um,453327
osd_part,bench_bist_cycles,1300
osd_part,bench_event_cycles,437
osd_part,cell_area_um2,19015.6
osd_part,core_area_um2,35848.8
osd_part,die_area_um2,35848.8
osd_part,excepted_endpoints,0
osd_part,exceptions,6
osd_part,hold_slack_ns,0.006603
osd_part,period_ns,0.941
osd_part,power_mw,95.0347
osd_part,setup_slack_ns,0.029723
osd_part,synth_cells,98448
osd_part,timed_endpoints,147483
osd_part,wire_length_um,786660
osd_part_1125,bench_bist_cycles,1300
osd_part_1125,bench_event_cycles,432
osd_part_1125,cell_area_um2,19237.7
osd_part_1125,core_area_um2,35848.8
osd_part_1125,die_area_um2,35848.8
osd_part_1125,excepted_endpoints,0
osd_part_1125,exceptions,6
osd_part_1125,hold_slack_ns,0.006112
osd_part_1125,period_ns,0.888
osd_part_1125,power_mw,98.1203
osd_part_1125,setup_slack_ns,0.026551
osd_part_1125,synth_cells,101510
osd_part_1125,timed_endpoints,147384
osd_part_1125,wire_length_um,772469
osd_part_13,bench_bist_cycles,1300
osd_part_13,bench_event_cycles,428
osd_part_13,cell_area_um2,19179.5
osd_part_13,core_area_um2,35848.8
osd_part_13,die_area_um2,35848.8
osd_part_13,excepted_endpoints,0
osd_part_13,exceptions,6
osd_part_13,hold_slack_ns,0.004463
osd_part_13,period_ns,0.941
osd_part_13,power_mw,94.3139
osd_part_13,setup_slack_ns,0.033884
osd_part_13,synth_cells,101066
osd_part_13,timed_endpoints,147384
osd_part_13,wire_length_um,773249
