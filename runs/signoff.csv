name,figure,value
agg_tile,bench_cycles,3146
agg_tile,bench_groups_per_block,0.562
agg_tile,bench_latency_cycles,13
agg_tile,bench_rows_per_cycle,8
agg_tile,cell_area_um2,6482.14
agg_tile,core_area_um2,12582.3
agg_tile,die_area_um2,13073.6
agg_tile,excepted_endpoints,0
agg_tile,exceptions,1
agg_tile,hold_slack_ns,0.001274
agg_tile,period_ns,1
agg_tile,power_mw,17.968
agg_tile,setup_slack_ns,0.018011
agg_tile,synth_cells,38801
agg_tile,timed_endpoints,53122
agg_tile,wire_length_um,319400
agg_top,bench_cycles,2133
agg_top,bench_groups_per_block,0.553
agg_top,bench_rows_per_cycle,64
agg_top,cell_area_um2,10579.4
agg_top,core_area_um2,163119
agg_top,die_area_um2,163119
agg_top,excepted_endpoints,80
agg_top,exceptions,2
agg_top,hold_slack_ns,-0.000558
agg_top,period_ns,1
agg_top,power_mw,211.685
agg_top,setup_slack_ns,0.024581
agg_top,synth_cells,29547
agg_top,timed_endpoints,100095
agg_top,wire_length_um,1.48574e+06
