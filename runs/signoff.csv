name,figure,value
gemshorn,bench_bist_cycles,1300
gemshorn,bench_event_cycles,437
gemshorn,cell_area_um2,7852.57
gemshorn,core_area_um2,14692.6
gemshorn,die_area_um2,163741
gemshorn,excepted_endpoints,304
gemshorn,exceptions,17
gemshorn,hold_slack_ns,0.008829
gemshorn,max_delays_ns,10.941
gemshorn,period_ns,0.941
gemshorn,power_mw,422.823
gemshorn,setup_slack_ns,0.033558
gemshorn,synth_cells,32013
gemshorn,timed_endpoints,72514
gemshorn,wire_length_um,440623
