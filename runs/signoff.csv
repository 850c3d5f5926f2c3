name,figure,value
cachalot_eir,bench_cycles,29650
cachalot_eir,bench_pipe_mpps,1191.1
cachalot_eir,bench_workload_end_ns,24422
cachalot_eir,bench_workload_start_ns,21005
cachalot_eir,cell_area_um2,4709
cachalot_eir,core_area_um2,1.9488e+05
cachalot_eir,die_area_um2,1.9745e+05
cachalot_eir,excepted_endpoints,330
cachalot_eir,exceptions,18
cachalot_eir,hold_slack_ns,0.000756
cachalot_eir,max_delays_ns,0.833
cachalot_eir,multicycles,7
cachalot_eir,period_ns,0.833
cachalot_eir,power_mw,303.83
cachalot_eir,setup_slack_ns,0
cachalot_eir,synth_cells,22037
cachalot_eir,timed_endpoints,24370
cachalot_eir,wire_length_um,6.811e+05
lookup_partition,bench_cycles,29542
lookup_partition,bench_pipe_mpps,1191.1
lookup_partition,bench_workload_end_ns,24315.7
lookup_partition,bench_workload_start_ns,20898.7
lookup_partition,cell_area_um2,3813.94
lookup_partition,core_area_um2,17729.9
lookup_partition,die_area_um2,18321.2
lookup_partition,excepted_endpoints,0
lookup_partition,exceptions,4
lookup_partition,hold_slack_ns,0.005441
lookup_partition,period_ns,0.833
lookup_partition,power_mw,36.4938
lookup_partition,setup_slack_ns,0.002572
lookup_partition,synth_cells,22391
lookup_partition,timed_endpoints,20664
lookup_partition,wire_length_um,250914
