name,figure,value
awsb,bench_alloc_stall_cycles,0
awsb,bench_drain_payload_lines_per_cycle,0.4901
awsb,bench_ingress_lines_per_cycle,1
awsb,bench_ingress_short_lines_per_cycle,1
awsb,bench_overlap_payload_lines_per_cycle,0.4248
awsb,cell_area_um2,16064.8
awsb,core_area_um2,86812.8
awsb,die_area_um2,89414.4
awsb,excepted_endpoints,9278
awsb,exceptions,16
awsb,hold_slack_ns,0.005858
awsb,max_delays_ns,20.909
awsb,period_ns,0.909
awsb,power_mw,265.934
awsb,setup_slack_ns,0.029768
awsb,synth_cells,93024
awsb,timed_endpoints,90736
awsb,wire_length_um,1.50377e+06
