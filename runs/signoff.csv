name,figure,value
pvc_part,bench_cycles,9509
pvc_part,bench_idle_end_ns,3884
pvc_part,bench_idle_start_ns,473
pvc_part,bench_partial_end_ns,3961
pvc_part,bench_partial_start_ns,1404
pvc_part,bench_record_latency,13
pvc_part,bench_slot_cycles,1536
pvc_part,bench_workload_end_ns,7799
pvc_part,bench_workload_start_ns,5242
pvc_part,cell_area_um2,5922.44
pvc_part,core_area_um2,25457
pvc_part,die_area_um2,25964.5
pvc_part,excepted_endpoints,2
pvc_part,exceptions,6
pvc_part,hold_slack_ns,0.019914
pvc_part,max_delays_ns,0.833
pvc_part,period_ns,0.8333
pvc_part,power_mw,23.0509
pvc_part,setup_slack_ns,0.026432
pvc_part,synth_cells,23857
pvc_part,timed_endpoints,38846
pvc_part,wire_length_um,325349
pvc_part-saturated-relocate,bench_cycles,9509
pvc_part-saturated-relocate,bench_idle_end_ns,3844
pvc_part-saturated-relocate,bench_idle_start_ns,433
pvc_part-saturated-relocate,bench_partial_end_ns,3961
pvc_part-saturated-relocate,bench_partial_start_ns,1404
pvc_part-saturated-relocate,bench_record_latency,13
pvc_part-saturated-relocate,bench_slot_cycles,1536
pvc_part-saturated-relocate,bench_workload_end_ns,7799
pvc_part-saturated-relocate,bench_workload_start_ns,5242
pvc_part-saturated-relocate,cell_area_um2,5895.47
pvc_part-saturated-relocate,core_area_um2,25457
pvc_part-saturated-relocate,die_area_um2,25964.5
pvc_part-saturated-relocate,excepted_endpoints,2
pvc_part-saturated-relocate,exceptions,6
pvc_part-saturated-relocate,hold_slack_ns,0.012174
pvc_part-saturated-relocate,max_delays_ns,0.833
pvc_part-saturated-relocate,period_ns,0.8333
pvc_part-saturated-relocate,power_mw,23.064
pvc_part-saturated-relocate,setup_slack_ns,0.010556
pvc_part-saturated-relocate,synth_cells,23454
pvc_part-saturated-relocate,timed_endpoints,39110
pvc_part-saturated-relocate,wire_length_um,317682
pvc_top,bench_cycles,9509
pvc_top,bench_idle_end_ns,3884
pvc_top,bench_idle_start_ns,473
pvc_top,bench_partial_end_ns,3961
pvc_top,bench_partial_start_ns,1404
pvc_top,bench_record_latency,13
pvc_top,bench_slot_cycles,1536
pvc_top,bench_workload_end_ns,7799
pvc_top,bench_workload_start_ns,5242
pvc_top,cell_area_um2,4294.5
pvc_top,core_area_um2,286142
pvc_top,die_area_um2,290000
pvc_top,excepted_endpoints,332
pvc_top,exceptions,16
pvc_top,hold_slack_ns,0.017832
pvc_top,max_delays_ns,0.833
pvc_top,period_ns,0.8333
pvc_top,power_mw,195.094
pvc_top,setup_slack_ns,0.024647
pvc_top,synth_cells,12886
pvc_top,timed_endpoints,23020
pvc_top,wire_length_um,990082
pvc_top-saturated-relocate,bench_cycles,9509
pvc_top-saturated-relocate,bench_idle_end_ns,3844
pvc_top-saturated-relocate,bench_idle_start_ns,433
pvc_top-saturated-relocate,bench_partial_end_ns,3961
pvc_top-saturated-relocate,bench_partial_start_ns,1404
pvc_top-saturated-relocate,bench_record_latency,13
pvc_top-saturated-relocate,bench_slot_cycles,1536
pvc_top-saturated-relocate,bench_workload_end_ns,7799
pvc_top-saturated-relocate,bench_workload_start_ns,5242
pvc_top-saturated-relocate,cell_area_um2,4095.9
pvc_top-saturated-relocate,core_area_um2,286142
pvc_top-saturated-relocate,die_area_um2,290000
pvc_top-saturated-relocate,excepted_endpoints,332
pvc_top-saturated-relocate,exceptions,16
pvc_top-saturated-relocate,hold_slack_ns,0.021394
pvc_top-saturated-relocate,max_delays_ns,0.833
pvc_top-saturated-relocate,period_ns,0.8333
pvc_top-saturated-relocate,power_mw,193.873
pvc_top-saturated-relocate,setup_slack_ns,0.010976
pvc_top-saturated-relocate,synth_cells,12886
pvc_top-saturated-relocate,timed_endpoints,23020
pvc_top-saturated-relocate,wire_length_um,953071
