name,figure,value
gbx_top,cell_area_um2,4860.58
gbx_top,core_area_um2,68297.9
gbx_top,die_area_um2,69540.5
gbx_top,excepted_endpoints,6746
gbx_top,exceptions,26
gbx_top,hold_slack_ns,0.005701
gbx_top,max_delays_ns,8.264
gbx_top,period_ns,0.941
gbx_top,setup_slack_ns,0.029203
gbx_top,synth_cells,24770
gbx_top,timed_endpoints,24189
gbx_top,wire_length_um,424320
gbx_top_compact,bench_idle_end_ns,4303
gbx_top_compact,bench_idle_start_ns,3303
gbx_top_compact,bench_load_end_ns,7936
gbx_top_compact,bench_load_start_ns,6009
gbx_top_compact,bench_throughput_bits_per_cycle,128
gbx_top_compact,cell_area_um2,4955.83
gbx_top_compact,core_area_um2,54783.3
gbx_top_compact,die_area_um2,55928.9
gbx_top_compact,excepted_endpoints,6746
gbx_top_compact,exceptions,26
gbx_top_compact,hold_slack_ns,-0.075533
gbx_top_compact,max_delays_ns,8.264
gbx_top_compact,period_ns,0.941
gbx_top_compact,power_mw,187.696
gbx_top_compact,setup_slack_ns,-0.019273
gbx_top_compact,synth_cells,24770
gbx_top_compact,timed_endpoints,24189
gbx_top_compact,wire_length_um,484463
gbx_top_eco1,cell_area_um2,4860.58
gbx_top_eco1,core_area_um2,68297.9
gbx_top_eco1,die_area_um2,69540.5
gbx_top_eco1,excepted_endpoints,6746
gbx_top_eco1,exceptions,26
gbx_top_eco1,hold_slack_ns,0.005701
gbx_top_eco1,max_delays_ns,8.264
gbx_top_eco1,period_ns,0.941
gbx_top_eco1,setup_slack_ns,0.029206
gbx_top_eco1,synth_cells,24770
gbx_top_eco1,timed_endpoints,24189
gbx_top_eco1,wire_length_um,424320
gbx_top_rel12,bench_idle_end_ns,4383
gbx_top_rel12,bench_idle_start_ns,3383
gbx_top_rel12,bench_load_end_ns,8169
gbx_top_rel12,bench_load_start_ns,6242
gbx_top_rel12,bench_throughput_bits_per_cycle,128
gbx_top_rel12,cell_area_um2,6079.15
gbx_top_rel12,core_area_um2,68297.9
gbx_top_rel12,die_area_um2,69540.5
gbx_top_rel12,excepted_endpoints,5663
gbx_top_rel12,exceptions,24
gbx_top_rel12,hold_slack_ns,0.011181
gbx_top_rel12,max_delays_ns,8.264
gbx_top_rel12,period_ns,0.941
gbx_top_rel12,power_mw,188.589
gbx_top_rel12,setup_slack_ns,0.020701
gbx_top_rel12,synth_cells,35107
gbx_top_rel12,timed_endpoints,24801
gbx_top_rel12,wire_length_um,493131
gbx_top_rel13,bench_idle_end_ns,4383
gbx_top_rel13,bench_idle_start_ns,3383
gbx_top_rel13,bench_load_end_ns,8169
gbx_top_rel13,bench_load_start_ns,6242
gbx_top_rel13,bench_throughput_bits_per_cycle,128
gbx_top_rel13,cell_area_um2,6080.57
gbx_top_rel13,core_area_um2,68297.9
gbx_top_rel13,die_area_um2,69540.5
gbx_top_rel13,excepted_endpoints,5664
gbx_top_rel13,exceptions,24
gbx_top_rel13,hold_slack_ns,0.01202
gbx_top_rel13,max_delays_ns,8.264
gbx_top_rel13,period_ns,0.941
gbx_top_rel13,power_mw,188.592
gbx_top_rel13,setup_slack_ns,0.020227
gbx_top_rel13,synth_cells,35084
gbx_top_rel13,timed_endpoints,24805
gbx_top_rel13,wire_length_um,493348
gbx_top_rel14,bench_idle_end_ns,4383
gbx_top_rel14,bench_idle_start_ns,3383
gbx_top_rel14,bench_load_end_ns,8169
gbx_top_rel14,bench_load_start_ns,6242
gbx_top_rel14,bench_throughput_bits_per_cycle,128
gbx_top_rel14,cell_area_um2,6061.33
gbx_top_rel14,core_area_um2,68297.9
gbx_top_rel14,die_area_um2,69540.5
gbx_top_rel14,excepted_endpoints,5664
gbx_top_rel14,exceptions,24
gbx_top_rel14,hold_slack_ns,0.00614
gbx_top_rel14,max_delays_ns,8.264
gbx_top_rel14,period_ns,0.941
gbx_top_rel14,power_mw,188.296
gbx_top_rel14,setup_slack_ns,0.019214
gbx_top_rel14,synth_cells,35084
gbx_top_rel14,timed_endpoints,24805
gbx_top_rel14,wire_length_um,492969
rx_port,cell_area_um2,1144.94
rx_port,core_area_um2,2540.42
rx_port,die_area_um2,2776.03
rx_port,excepted_endpoints,408
rx_port,exceptions,22
rx_port,hold_slack_ns,0.007542
rx_port,max_delays_ns,4.5
rx_port,outline_aspect,1.94286
rx_port,period_ns,3.764
rx_port,setup_slack_ns,1.45275
rx_port,synth_cells,8150
rx_port,timed_endpoints,5066
rx_port,wire_length_um,31997
rx_port_eco1,cell_area_um2,1145.03
rx_port_eco1,core_area_um2,2540.42
rx_port_eco1,die_area_um2,2776.03
rx_port_eco1,excepted_endpoints,408
rx_port_eco1,exceptions,22
rx_port_eco1,hold_slack_ns,0.007542
rx_port_eco1,max_delays_ns,4.5
rx_port_eco1,outline_aspect,1.94286
rx_port_eco1,period_ns,3.764
rx_port_eco1,setup_slack_ns,1.45275
rx_port_eco1,synth_cells,8170
rx_port_eco1,timed_endpoints,5066
rx_port_eco1,wire_length_um,32009.8
rx_port_rel12,bench_idle_end_ns,4383
rx_port_rel12,bench_idle_start_ns,3383
rx_port_rel12,bench_load_end_ns,8169
rx_port_rel12,bench_load_start_ns,6242
rx_port_rel12,bench_throughput_bits_per_cycle,128
rx_port_rel12,cell_area_um2,1182.93
rx_port_rel12,core_area_um2,2540.42
rx_port_rel12,die_area_um2,2776.03
rx_port_rel12,excepted_endpoints,416
rx_port_rel12,exceptions,22
rx_port_rel12,hold_slack_ns,0.010297
rx_port_rel12,max_delays_ns,4.5
rx_port_rel12,outline_aspect,1.94286
rx_port_rel12,period_ns,3.764
rx_port_rel12,power_mw,5.74424
rx_port_rel12,setup_slack_ns,1.36797
rx_port_rel12,synth_cells,8456
rx_port_rel12,timed_endpoints,5074
rx_port_rel12,wire_length_um,33472.1
rx_port_rel13,bench_idle_end_ns,4383
rx_port_rel13,bench_idle_start_ns,3383
rx_port_rel13,bench_load_end_ns,8169
rx_port_rel13,bench_load_start_ns,6242
rx_port_rel13,bench_throughput_bits_per_cycle,128
rx_port_rel13,cell_area_um2,1182.93
rx_port_rel13,core_area_um2,2540.42
rx_port_rel13,die_area_um2,2776.03
rx_port_rel13,excepted_endpoints,416
rx_port_rel13,exceptions,22
rx_port_rel13,hold_slack_ns,0.010297
rx_port_rel13,max_delays_ns,4.5
rx_port_rel13,outline_aspect,1.94286
rx_port_rel13,period_ns,3.764
rx_port_rel13,power_mw,5.74424
rx_port_rel13,setup_slack_ns,1.36797
rx_port_rel13,synth_cells,8456
rx_port_rel13,timed_endpoints,5074
rx_port_rel13,wire_length_um,33472.1
rx_port_rel14,bench_idle_end_ns,4383
rx_port_rel14,bench_idle_start_ns,3383
rx_port_rel14,bench_load_end_ns,8169
rx_port_rel14,bench_load_start_ns,6242
rx_port_rel14,bench_throughput_bits_per_cycle,128
rx_port_rel14,cell_area_um2,1182.93
rx_port_rel14,core_area_um2,2540.42
rx_port_rel14,die_area_um2,2776.03
rx_port_rel14,excepted_endpoints,416
rx_port_rel14,exceptions,22
rx_port_rel14,hold_slack_ns,0.010297
rx_port_rel14,max_delays_ns,4.5
rx_port_rel14,outline_aspect,1.94286
rx_port_rel14,period_ns,3.764
rx_port_rel14,power_mw,5.74424
rx_port_rel14,setup_slack_ns,1.36797
rx_port_rel14,synth_cells,8456
rx_port_rel14,timed_endpoints,5074
rx_port_rel14,wire_length_um,33472.1
