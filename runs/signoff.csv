name,figure,value
engine,bench_single_step_cycles,548
engine,bench_step_cycles,512
engine,cell_area_um2,3066.04
engine,cell_power_mw,9.08173
engine,core_area_um2,69290
engine,die_area_um2,69290
engine,excepted_endpoints,8
engine,exceptions,3
engine,hold_slack_ns,0.011364
engine,max_delays_ns,0.5
engine,period_ns,1.176
engine,power_mw,125.591
engine,setup_slack_ns,0.081486
engine,synth_cells,9025
engine,timed_endpoints,17012
engine,wire_length_um,514279
engine_eco,bench_single_step_cycles,548
engine_eco,bench_step_cycles,512
engine_eco,cell_area_um2,3074.34
engine_eco,core_area_um2,69290
engine_eco,die_area_um2,69290
engine_eco,eco_cells_changed,309
engine_eco,excepted_endpoints,8
engine_eco,exceptions,3
engine_eco,hold_slack_ns,0.006208
engine_eco,max_delays_ns,0.5
engine_eco,period_ns,1.176
engine_eco,power_mw,125.759
engine_eco,setup_slack_ns,0.042005
engine_eco,synth_cells,9025
engine_eco,timed_endpoints,17012
engine_eco,wire_length_um,514351
gate,bench_single_step_cycles,548
gate,bench_step_cycles,512
gate,cell_area_um2,6491.16
gate,cell_power_mw,9.22847
gate,core_area_um2,16273.6
gate,die_area_um2,16273.6
gate,excepted_endpoints,0
gate,exceptions,1
gate,hold_slack_ns,0.008968
gate,period_ns,1.176
gate,power_mw,29.0561
gate,setup_slack_ns,0.032806
gate,synth_cells,36436
gate,timed_endpoints,27568
gate,wire_length_um,297989
gate_eco,bench_single_step_cycles,548
gate_eco,bench_step_cycles,512
gate_eco,cell_area_um2,6522.33
gate_eco,core_area_um2,16273.6
gate_eco,die_area_um2,16273.6
gate_eco,eco_cells_changed,564
gate_eco,excepted_endpoints,0
gate_eco,exceptions,1
gate_eco,hold_slack_ns,0.005456
gate_eco,period_ns,1.176
gate_eco,power_mw,29.0986
gate_eco,setup_slack_ns,0.032818
gate_eco,synth_cells,36436
gate_eco,timed_endpoints,27568
gate_eco,wire_length_um,298226
lane,bench_single_step_cycles,548
lane,bench_step_cycles,512
lane,cell_area_um2,3787.04
lane,cell_power_mw,4.78714
lane,core_area_um2,11524
lane,die_area_um2,11524
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.008676
lane,period_ns,1.176
lane,power_mw,21.8632
lane,setup_slack_ns,0.051181
lane,synth_cells,18730
lane,timed_endpoints,20068
lane,wire_length_um,183539
lane_eco,bench_single_step_cycles,548
lane_eco,bench_step_cycles,512
lane_eco,cell_area_um2,3796.27
lane_eco,core_area_um2,11524
lane_eco,die_area_um2,11524
lane_eco,eco_cells_changed,430
lane_eco,excepted_endpoints,0
lane_eco,exceptions,1
lane_eco,hold_slack_ns,0.005567
lane_eco,period_ns,1.176
lane_eco,power_mw,21.8826
lane_eco,setup_slack_ns,0.020395
lane_eco,synth_cells,18730
lane_eco,timed_endpoints,20068
lane_eco,wire_length_um,183498
