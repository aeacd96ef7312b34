name,figure,value
pec_cluster,bench_simd_macs_per_cycle,8
pec_cluster,cell_area_um2,3059.74
pec_cluster,core_area_um2,74595.9
pec_cluster,die_area_um2,75834.7
pec_cluster,excepted_endpoints,4036
pec_cluster,exceptions,14
pec_cluster,hold_slack_ns,0.009794
pec_cluster,max_delays_ns,11.25
pec_cluster,period_ns,1.25
pec_cluster,power_mw,59.9627
pec_cluster,setup_slack_ns,0.156417
pec_cluster,synth_cells,12879
pec_cluster,timed_endpoints,22698
pec_cluster,wire_length_um,387712
pec_cluster_900,bench_simd_macs_per_cycle,8
pec_cluster_900,cell_area_um2,3023.67
pec_cluster_900,core_area_um2,74595.9
pec_cluster_900,die_area_um2,75834.7
pec_cluster_900,excepted_endpoints,4036
pec_cluster_900,exceptions,14
pec_cluster_900,hold_slack_ns,0.009795
pec_cluster_900,max_delays_ns,11.111
pec_cluster_900,period_ns,1.111
pec_cluster_900,power_mw,67.0322
pec_cluster_900,setup_slack_ns,0.089875
pec_cluster_900,synth_cells,12876
pec_cluster_900,timed_endpoints,22698
pec_cluster_900,wire_length_um,374655
pec_tile,bench_simd_macs_per_cycle,8
pec_tile,cell_area_um2,3621.88
pec_tile,core_area_um2,5422.65
pec_tile,die_area_um2,5745.86
pec_tile,excepted_endpoints,0
pec_tile,exceptions,2
pec_tile,hold_slack_ns,0.007468
pec_tile,period_ns,1.25
pec_tile,power_mw,3.06587
pec_tile,setup_slack_ns,0.03
pec_tile,synth_cells,16334
pec_tile,timed_endpoints,20416
pec_tile,wire_length_um,131687
pec_tile_900,bench_simd_macs_per_cycle,8
pec_tile_900,cell_area_um2,3528.19
pec_tile_900,core_area_um2,5422.65
pec_tile_900,die_area_um2,5745.86
pec_tile_900,excepted_endpoints,0
pec_tile_900,exceptions,2
pec_tile_900,hold_slack_ns,0.008981
pec_tile_900,period_ns,1.111
pec_tile_900,power_mw,3.39397
pec_tile_900,setup_slack_ns,0.028845
pec_tile_900,synth_cells,16334
pec_tile_900,timed_endpoints,20416
pec_tile_900,wire_length_um,140491
