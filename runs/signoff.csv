name,figure,value
rxe_engine,bench_cycles,37283
rxe_engine,bench_step_cost_ratio,0.9458
rxe_engine,bench_step_cost_ratio_backref,1.0109
rxe_engine,block_power_mw,8.40643
rxe_engine,cell_area_um2,16639.2
rxe_engine,core_area_um2,48356
rxe_engine,die_area_um2,50327.2
rxe_engine,excepted_endpoints,402
rxe_engine,exceptions,14
rxe_engine,hold_slack_ns,0.009732
rxe_engine,max_delays_ns,1
rxe_engine,period_ns,1.25
rxe_engine,power_mw,58.2147
rxe_engine,setup_slack_ns,0.031832
rxe_engine,synth_cells,100845
rxe_engine,timed_endpoints,53692
rxe_engine,wire_length_um,1.26606e+06
rxe_engine_eco,bench_cycles,40251
rxe_engine_eco,bench_step_cost_ratio,1.0211
rxe_engine_eco,bench_step_cost_ratio_backref,1.211
rxe_engine_eco,block_power_mw,9.45256
rxe_engine_eco,cell_area_um2,12654.6
rxe_engine_eco,core_area_um2,41833.1
rxe_engine_eco,die_area_um2,43667.8
rxe_engine_eco,excepted_endpoints,402
rxe_engine_eco,exceptions,14
rxe_engine_eco,hold_slack_ns,0.006225
rxe_engine_eco,max_delays_ns,1
rxe_engine_eco,period_ns,1.25
rxe_engine_eco,power_mw,59.2867
rxe_engine_eco,setup_slack_ns,0.031564
rxe_engine_eco,synth_cells,81104
rxe_engine_eco,timed_endpoints,49102
rxe_engine_eco,wire_length_um,900212
