name,figure,value
ewu,bench_cycles,24645
ewu,bench_pairs_per_cycle,8
ewu,bench_wave_pass_cycles,16422
ewu,cell_area_um2,3593.93
ewu,core_area_um2,94949.8
ewu,die_area_um2,97797
ewu,excepted_endpoints,8178
ewu,exceptions,7
ewu,hold_slack_ns,0.010646
ewu,max_delays_ns,10.943
ewu,period_ns,0.943
ewu,power_mw,183.82
ewu,setup_slack_ns,0.025246
ewu,synth_cells,16143
ewu,timed_endpoints,24745
ewu,wire_length_um,419645
ewu_tile,bench_cycles,24645
ewu_tile,bench_pairs_per_cycle,8
ewu_tile,bench_wave_pass_cycles,16422
ewu_tile,cell_area_um2,4831.04
ewu_tile,core_area_um2,7586.75
ewu_tile,die_area_um2,7967.69
ewu_tile,excepted_endpoints,0
ewu_tile,exceptions,1
ewu_tile,hold_slack_ns,0.010067
ewu_tile,period_ns,0.943
ewu_tile,power_mw,13.1183
ewu_tile,setup_slack_ns,0.014673
ewu_tile,synth_cells,32895
ewu_tile,timed_endpoints,22441
ewu_tile,wire_length_um,131902
ewu_tile_vt,bench_cycles,24645
ewu_tile_vt,bench_pairs_per_cycle,8
ewu_tile_vt,bench_wave_pass_cycles,16422
ewu_tile_vt,cell_area_um2,4831.04
ewu_tile_vt,core_area_um2,7586.75
ewu_tile_vt,die_area_um2,7967.69
ewu_tile_vt,excepted_endpoints,0
ewu_tile_vt,exceptions,1
ewu_tile_vt,hold_slack_ns,0.010067
ewu_tile_vt,period_ns,0.943
ewu_tile_vt,power_mw,12.8634
ewu_tile_vt,setup_slack_ns,0.014673
ewu_tile_vt,synth_cells,32895
ewu_tile_vt,timed_endpoints,22441
ewu_tile_vt,wire_length_um,131902
ewu_vt,bench_cycles,24645
ewu_vt,bench_pairs_per_cycle,8
ewu_vt,bench_wave_pass_cycles,16422
ewu_vt,cell_area_um2,3593.93
ewu_vt,core_area_um2,94949.8
ewu_vt,die_area_um2,97797
ewu_vt,excepted_endpoints,8178
ewu_vt,exceptions,7
ewu_vt,hold_slack_ns,0.014891
ewu_vt,max_delays_ns,10.943
ewu_vt,period_ns,0.943
ewu_vt,power_mw,181.661
ewu_vt,setup_slack_ns,0.015234
ewu_vt,synth_cells,16143
ewu_vt,timed_endpoints,24745
ewu_vt,wire_length_um,419645
