name,figure,value
vsma,bench_macs_per_cycle,768
vsma,cell_area_um2,6477.59
vsma,core_area_um2,42697.7
vsma,die_area_um2,67242.5
vsma,excepted_endpoints,24
vsma,exceptions,8
vsma,hold_slack_ns,0.003982
vsma,max_delays_ns,2.4445
vsma,period_ns,0.889
vsma,power_mw,137.753
vsma,setup_slack_ns,0.076738
vsma,synth_cells,14815
vsma,timed_endpoints,41608
vsma,wire_length_um,871317
vsma_tile,bench_macs_per_cycle,768
vsma_tile,cell_area_um2,1706.75
vsma_tile,core_area_um2,2806.82
vsma_tile,die_area_um2,2806.82
vsma_tile,excepted_endpoints,0
vsma_tile,exceptions,2
vsma_tile,hold_slack_ns,0.005728
vsma_tile,period_ns,0.889
vsma_tile,power_mw,6.29207
vsma_tile,setup_slack_ns,0.053855
vsma_tile,synth_cells,9634
vsma_tile,timed_endpoints,6786
vsma_tile,wire_length_um,45317.1
