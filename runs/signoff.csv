name,figure,value
vsma,bench_macs_per_cycle,768
vsma,cell_area_um2,4580.96
vsma,core_area_um2,20843
vsma,die_area_um2,46593
vsma,excepted_endpoints,91
vsma,exceptions,16
vsma,hold_slack_ns,0.005257
vsma,max_delays_ns,2.4445
vsma,period_ns,0.889
vsma,power_mw,122.934
vsma,setup_slack_ns,0.062366
vsma,synth_cells,17923
vsma,timed_endpoints,88009
vsma,wire_length_um,746261
vsma_1250,bench_macs_per_cycle,768
vsma_1250,cell_area_um2,4637.14
vsma_1250,core_area_um2,20843
vsma_1250,die_area_um2,46593
vsma_1250,excepted_endpoints,102
vsma_1250,exceptions,16
vsma_1250,hold_slack_ns,0.007667
vsma_1250,max_delays_ns,2.4
vsma_1250,period_ns,0.8
vsma_1250,power_mw,135.536
vsma_1250,setup_slack_ns,0.024990
vsma_1250,synth_cells,17956
vsma_1250,timed_endpoints,88009
vsma_1250,wire_length_um,753258
vsma_tile,bench_macs_per_cycle,768
vsma_tile,cell_area_um2,1732.83
vsma_tile,core_area_um2,2752.7
vsma_tile,die_area_um2,2752.7
vsma_tile,excepted_endpoints,0
vsma_tile,exceptions,3
vsma_tile,hold_slack_ns,0.006741
vsma_tile,period_ns,0.889
vsma_tile,power_mw,6.4281
vsma_tile,setup_slack_ns,0.038222
vsma_tile,synth_cells,9634
vsma_tile,timed_endpoints,10179
vsma_tile,wire_length_um,47341.7
vsma_tile_1250,bench_macs_per_cycle,768
vsma_tile_1250,cell_area_um2,1737.05
vsma_tile_1250,core_area_um2,2752.7
vsma_tile_1250,die_area_um2,2752.7
vsma_tile_1250,excepted_endpoints,0
vsma_tile_1250,exceptions,3
vsma_tile_1250,hold_slack_ns,0.00637
vsma_tile_1250,period_ns,0.8
vsma_tile_1250,power_mw,7.03249
vsma_tile_1250,setup_slack_ns,0.037073
vsma_tile_1250,synth_cells,9762
vsma_tile_1250,timed_endpoints,10179
vsma_tile_1250,wire_length_um,44333.7
