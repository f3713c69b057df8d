name,figure,value
overlay_engine,bench_target_cycles,6453
overlay_engine,cell_area_um2,876323
overlay_engine,core_area_um2,3.06902e+06
overlay_engine,die_area_um2,3.16366e+06
overlay_engine,excepted_endpoints,536
overlay_engine,exceptions,6
overlay_engine,hold_slack_ns,0.049621
overlay_engine,max_delays_ns,7.3
overlay_engine,period_ns,7.3
overlay_engine,power_mw,57.2326
overlay_engine,setup_slack_ns,0.67894
overlay_engine,synth_cells,42648
overlay_engine,timed_endpoints,25713
overlay_engine,wire_length_um,2.99239e+06
overlay_engine_150,bench_target_cycles,6453
overlay_engine_150,cell_area_um2,876323
overlay_engine_150,core_area_um2,3.06902e+06
overlay_engine_150,die_area_um2,3.16366e+06
overlay_engine_150,excepted_endpoints,536
overlay_engine_150,exceptions,6
overlay_engine_150,hold_slack_ns,0.049621
overlay_engine_150,max_delays_ns,6.667
overlay_engine_150,period_ns,6.667
overlay_engine_150,setup_slack_ns,0.04594
overlay_engine_150,synth_cells,42648
overlay_engine_150,timed_endpoints,25713
overlay_engine_150,wire_length_um,2.99239e+06
overlay_engine_150_eco,bench_target_cycles,6453
overlay_engine_150_eco,cell_area_um2,879966
overlay_engine_150_eco,core_area_um2,3.06902e+06
overlay_engine_150_eco,die_area_um2,3.16366e+06
overlay_engine_150_eco,excepted_endpoints,536
overlay_engine_150_eco,exceptions,6
overlay_engine_150_eco,hold_slack_ns,0.0493
overlay_engine_150_eco,max_delays_ns,6.667
overlay_engine_150_eco,period_ns,6.667
overlay_engine_150_eco,setup_slack_ns,0.140497
overlay_engine_150_eco,synth_cells,42648
overlay_engine_150_eco,timed_endpoints,25713
overlay_engine_150_eco,wire_length_um,3.05565e+06
overlay_engine_1_2,bench_target_cycles,6453
overlay_engine_1_2,cell_area_um2,869147
overlay_engine_1_2,core_area_um2,3.06902e+06
overlay_engine_1_2,die_area_um2,3.16366e+06
overlay_engine_1_2,excepted_endpoints,510
overlay_engine_1_2,exceptions,6
overlay_engine_1_2,hold_slack_ns,0.050474
overlay_engine_1_2,max_delays_ns,7.3
overlay_engine_1_2,period_ns,7.3
overlay_engine_1_2,power_mw,57.4607
overlay_engine_1_2,setup_slack_ns,0.156147
overlay_engine_1_2,synth_cells,42955
overlay_engine_1_2,timed_endpoints,25632
overlay_engine_1_2,wire_length_um,2.99604e+06
overlay_engine_eco,bench_target_cycles,6453
overlay_engine_eco,cell_area_um2,879966
overlay_engine_eco,core_area_um2,3.06902e+06
overlay_engine_eco,die_area_um2,3.16366e+06
overlay_engine_eco,excepted_endpoints,536
overlay_engine_eco,exceptions,6
overlay_engine_eco,hold_slack_ns,0.0493
overlay_engine_eco,max_delays_ns,7.3
overlay_engine_eco,period_ns,7.3
overlay_engine_eco,power_mw,57.2602
overlay_engine_eco,setup_slack_ns,0.585215
overlay_engine_eco,synth_cells,42648
overlay_engine_eco,timed_endpoints,25713
overlay_engine_eco,wire_length_um,3.05565e+06
overlay_engine_eco_1_2,bench_target_cycles,6453
overlay_engine_eco_1_2,cell_area_um2,872376
overlay_engine_eco_1_2,core_area_um2,3.06902e+06
overlay_engine_eco_1_2,die_area_um2,3.16366e+06
overlay_engine_eco_1_2,excepted_endpoints,510
overlay_engine_eco_1_2,exceptions,6
overlay_engine_eco_1_2,hold_slack_ns,0.050407
overlay_engine_eco_1_2,max_delays_ns,7.3
overlay_engine_eco_1_2,period_ns,7.3
overlay_engine_eco_1_2,power_mw,57.5022
overlay_engine_eco_1_2,setup_slack_ns,0.15319
overlay_engine_eco_1_2,synth_cells,42955
overlay_engine_eco_1_2,timed_endpoints,25632
overlay_engine_eco_1_2,wire_length_um,3.0611e+06
