name,figure,value
doa_engine,bench_cell_cycles,25572
doa_engine,bench_sustained_cycles,25540
doa_engine,cell_area_um2,7529.1
doa_engine,core_area_um2,18682.9
doa_engine,die_area_um2,18983.7
doa_engine,excepted_endpoints,0
doa_engine,exceptions,4
doa_engine,hold_slack_ns,0.011768
doa_engine,period_ns,0.943
doa_engine,power_mw,86.5431
doa_engine,setup_slack_ns,0.025069
doa_engine,synth_cells,44718
doa_engine,timed_endpoints,38079
doa_engine,wire_length_um,312078
doa_engine-compact,bench_cell_cycles,25572
doa_engine-compact,bench_sustained_cycles,25540
doa_engine-compact,cell_area_um2,7462.28
doa_engine-compact,core_area_um2,15527.7
doa_engine-compact,die_area_um2,15798.9
doa_engine-compact,excepted_endpoints,0
doa_engine-compact,exceptions,4
doa_engine-compact,hold_slack_ns,0.01202
doa_engine-compact,period_ns,0.943
doa_engine-compact,power_mw,86.1402
doa_engine-compact,setup_slack_ns,0.028463
doa_engine-compact,synth_cells,44718
doa_engine-compact,timed_endpoints,38079
doa_engine-compact,wire_length_um,297706
doa_engine-eco1,bench_cell_cycles,25572
doa_engine-eco1,bench_sustained_cycles,25540
doa_engine-eco1,cell_area_um2,7593.25
doa_engine-eco1,core_area_um2,18682.9
doa_engine-eco1,die_area_um2,18983.7
doa_engine-eco1,excepted_endpoints,0
doa_engine-eco1,exceptions,4
doa_engine-eco1,hold_slack_ns,0.011739
doa_engine-eco1,period_ns,0.943
doa_engine-eco1,power_mw,86.7301
doa_engine-eco1,setup_slack_ns,0.025009
doa_engine-eco1,synth_cells,44282
doa_engine-eco1,timed_endpoints,38581
doa_engine-eco1,wire_length_um,326982
doa_top,bench_cell_cycles,25572
doa_top,bench_sustained_cycles,25540
doa_top,cell_area_um2,1487.45
doa_top,core_area_um2,26983.1
doa_top,die_area_um2,198930
doa_top,excepted_endpoints,12
doa_top,exceptions,7
doa_top,hold_slack_ns,0.006035
doa_top,max_delays_ns,0.943
doa_top,period_ns,0.943
doa_top,power_mw,696.2
doa_top,setup_slack_ns,0.036687
doa_top,synth_cells,5267
doa_top,timed_endpoints,14904
doa_top,wire_length_um,231708
doa_top-compact,bench_cell_cycles,25572
doa_top-compact,bench_sustained_cycles,25540
doa_top-compact,cell_area_um2,1468.79
doa_top-compact,core_area_um2,22683.2
doa_top-compact,die_area_um2,168123
doa_top-compact,excepted_endpoints,12
doa_top-compact,exceptions,7
doa_top-compact,hold_slack_ns,0.003688
doa_top-compact,max_delays_ns,0.943
doa_top-compact,period_ns,0.943
doa_top-compact,power_mw,692.762
doa_top-compact,setup_slack_ns,0.026283
doa_top-compact,synth_cells,5305
doa_top-compact,timed_endpoints,14904
doa_top-compact,wire_length_um,210326
doa_top-eco1,bench_cell_cycles,25572
doa_top-eco1,bench_sustained_cycles,25540
doa_top-eco1,cell_area_um2,1485.54
doa_top-eco1,core_area_um2,26983.1
doa_top-eco1,die_area_um2,198930
doa_top-eco1,excepted_endpoints,12
doa_top-eco1,exceptions,7
doa_top-eco1,hold_slack_ns,0.006036
doa_top-eco1,max_delays_ns,0.943
doa_top-eco1,period_ns,0.943
doa_top-eco1,power_mw,697.646
doa_top-eco1,setup_slack_ns,0.037159
doa_top-eco1,synth_cells,5346
doa_top-eco1,timed_endpoints,14952
doa_top-eco1,wire_length_um,233707
