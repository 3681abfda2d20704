name,figure,value
ewu_tile,bench_cycles,24640
ewu_tile,bench_pairs_per_cycle,8
ewu_tile,bench_wave_pass_cycles,16422
ewu_tile,cell_area_um2,4740.44
ewu_tile,core_area_um2,7586.75
ewu_tile,die_area_um2,7967.69
ewu_tile,excepted_endpoints,0
ewu_tile,exceptions,2
ewu_tile,hold_slack_ns,0.005595
ewu_tile,period_ns,0.943
ewu_tile,power_mw,13.7388
ewu_tile,setup_slack_ns,0.01928
ewu_tile,synth_cells,32895
ewu_tile,timed_endpoints,18016
ewu_tile,wire_length_um,129757
