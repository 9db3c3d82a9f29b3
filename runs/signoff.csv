name,figure,value
feu,bench_factor_cycles,426
feu,bench_lanes,3
feu,cell_area_um2,12203.4
feu,core_area_um2,62276.4
feu,die_area_um2,64497.3
feu,excepted_endpoints,0
feu,exceptions,1
feu,factor_lane_cycles,1278
feu,hold_slack_ns,0.008645
feu,period_ns,1.25
feu,power_mw,68.2579
feu,setup_slack_ns,0.052777
feu,synth_cells,61824
feu,timed_endpoints,89134
feu,wire_length_um,759684
feu_900,bench_factor_cycles,426
feu_900,bench_lanes,3
feu_900,cell_area_um2,12316.5
feu_900,core_area_um2,62276.4
feu_900,die_area_um2,64497.3
feu_900,excepted_endpoints,0
feu_900,exceptions,1
feu_900,factor_lane_cycles,1278
feu_900,hold_slack_ns,0.00964
feu_900,period_ns,1.111
feu_900,power_mw,44.7703
feu_900,setup_slack_ns,0.057411
feu_900,synth_cells,61660
feu_900,timed_endpoints,89695
feu_900,wire_length_um,784682
feu_compact,bench_factor_cycles,426
feu_compact,bench_lanes,3
feu_compact,cell_area_um2,12150.7
feu_compact,core_area_um2,47439.8
feu_compact,die_area_um2,49380.7
feu_compact,excepted_endpoints,0
feu_compact,exceptions,1
feu_compact,factor_lane_cycles,1278
feu_compact,hold_slack_ns,0.010667
feu_compact,period_ns,1.111
feu_compact,power_mw,44.4893
feu_compact,setup_slack_ns,0.040446
feu_compact,synth_cells,61660
feu_compact,timed_endpoints,89695
feu_compact,wire_length_um,782209
feu_eco,bench_factor_cycles,426
feu_eco,bench_lanes,3
feu_eco,cell_area_um2,12203.4
feu_eco,core_area_um2,62276.4
feu_eco,die_area_um2,64497.3
feu_eco,excepted_endpoints,0
feu_eco,exceptions,1
feu_eco,factor_lane_cycles,1278
feu_eco,hold_slack_ns,0.008689
feu_eco,period_ns,1.25
feu_eco,power_mw,68.2601
feu_eco,setup_slack_ns,0.052777
feu_eco,synth_cells,62125
feu_eco,timed_endpoints,89149
feu_eco,wire_length_um,759997
feu_kf256,bench_factor_cycles,426
feu_kf256,bench_lanes,3
feu_kf256,cell_area_um2,13324.5
feu_kf256,core_area_um2,62276.4
feu_kf256,die_area_um2,64497.3
feu_kf256,excepted_endpoints,0
feu_kf256,exceptions,1
feu_kf256,factor_lane_cycles,1278
feu_kf256,hold_slack_ns,0.007105
feu_kf256,period_ns,1.111
feu_kf256,power_mw,46.0419
feu_kf256,setup_slack_ns,0.029586
feu_kf256,synth_cells,66702
feu_kf256,timed_endpoints,97378
feu_kf256,wire_length_um,1.11895e+06
