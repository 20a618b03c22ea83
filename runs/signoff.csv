name,figure,value
awsb,bench_alloc_stall_cycles,0
awsb,bench_drain_payload_lines_per_cycle,0.4848
awsb,bench_ingress_lines_per_cycle,1
awsb,bench_ingress_short_lines_per_cycle,1
awsb,bench_overlap_payload_lines_per_cycle,0.4848
awsb,cell_area_um2,14461.5
awsb,core_area_um2,83826.8
awsb,die_area_um2,86383.6
awsb,excepted_endpoints,8768
awsb,exceptions,16
awsb,hold_slack_ns,0.004503
awsb,max_delays_ns,20.833
awsb,period_ns,0.833
awsb,power_mw,254.14
awsb,setup_slack_ns,0.028013
awsb,synth_cells,68714
awsb,timed_endpoints,91579
awsb,wire_length_um,1.48999e+06
awsb_eco,bench_alloc_stall_cycles,0
awsb_eco,bench_drain_payload_lines_per_cycle,0.4901
awsb_eco,bench_ingress_lines_per_cycle,1
awsb_eco,bench_ingress_short_lines_per_cycle,1
awsb_eco,bench_overlap_payload_lines_per_cycle,0.4248
awsb_eco,cell_area_um2,14809.3
awsb_eco,core_area_um2,83826.8
awsb_eco,die_area_um2,86383.6
awsb_eco,excepted_endpoints,7604
awsb_eco,exceptions,16
awsb_eco,hold_slack_ns,0.002948
awsb_eco,max_delays_ns,20.909
awsb_eco,period_ns,0.909
awsb_eco,power_mw,244.797
awsb_eco,setup_slack_ns,0.05331
awsb_eco,synth_cells,72092
awsb_eco,timed_endpoints,91286
awsb_eco,wire_length_um,1.52494e+06
