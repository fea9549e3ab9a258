name,figure,value
gifhorn,bench_cycles,127747
gifhorn,bench_samples_per_kcycle,259.1
gifhorn,bench_virus_end_ns,1.0078e+06
gifhorn,bench_virus_start_ns,684663
gifhorn,cell_area_um2,107980
gifhorn,core_area_um2,6.91692e+06
gifhorn,die_area_um2,6.962e+06
gifhorn,excepted_endpoints,1544
gifhorn,exceptions,12
gifhorn,hold_slack_ns,0.112014
gifhorn,max_delays_ns,7.889
gifhorn,period_ns,7.889
gifhorn,power_mw,372.35
gifhorn,setup_slack_ns,1.73403
gifhorn,synth_cells,3250
gifhorn,timed_endpoints,9032
gifhorn,wire_length_um,858796
gifhorn_channel_enable,bench_cycles,127747
gifhorn_channel_enable,bench_samples_per_kcycle,259.1
gifhorn_channel_enable,bench_virus_end_ns,1.0078e+06
gifhorn_channel_enable,bench_virus_start_ns,684663
gifhorn_channel_enable,cell_area_um2,90727.3
gifhorn_channel_enable,core_area_um2,6.91692e+06
gifhorn_channel_enable,die_area_um2,6.962e+06
gifhorn_channel_enable,excepted_endpoints,1292
gifhorn_channel_enable,exceptions,12
gifhorn_channel_enable,hold_slack_ns,0.102166
gifhorn_channel_enable,max_delays_ns,7.889
gifhorn_channel_enable,period_ns,7.889
gifhorn_channel_enable,power_mw,369.432
gifhorn_channel_enable,setup_slack_ns,1.37632
gifhorn_channel_enable,synth_cells,3246
gifhorn_channel_enable,timed_endpoints,8816
gifhorn_channel_enable,wire_length_um,834637
gifhorn_miss_flag,bench_cycles,127747
gifhorn_miss_flag,bench_samples_per_kcycle,259.1
gifhorn_miss_flag,bench_virus_end_ns,1.0078e+06
gifhorn_miss_flag,bench_virus_start_ns,684663
gifhorn_miss_flag,cell_area_um2,107980
gifhorn_miss_flag,core_area_um2,6.91692e+06
gifhorn_miss_flag,die_area_um2,6.962e+06
gifhorn_miss_flag,excepted_endpoints,1544
gifhorn_miss_flag,exceptions,12
gifhorn_miss_flag,hold_slack_ns,0.112014
gifhorn_miss_flag,max_delays_ns,7.889
gifhorn_miss_flag,period_ns,7.889
gifhorn_miss_flag,power_mw,372.539
gifhorn_miss_flag,setup_slack_ns,1.73403
gifhorn_miss_flag,synth_cells,3250
gifhorn_miss_flag,timed_endpoints,9032
gifhorn_miss_flag,wire_length_um,858796
gifhorn_partition,bench_cycles,127747
gifhorn_partition,bench_samples_per_kcycle,259.1
gifhorn_partition,bench_virus_end_ns,1.0078e+06
gifhorn_partition,bench_virus_start_ns,684663
gifhorn_partition,cell_area_um2,513403
gifhorn_partition,core_area_um2,1.47508e+06
gifhorn_partition,die_area_um2,1.495e+06
gifhorn_partition,excepted_endpoints,3844
gifhorn_partition,exceptions,8
gifhorn_partition,hold_slack_ns,0.131423
gifhorn_partition,max_delays_ns,7.889
gifhorn_partition,period_ns,7.889
gifhorn_partition,power_mw,89.7459
gifhorn_partition,setup_slack_ns,1.21534
gifhorn_partition,synth_cells,26691
gifhorn_partition,timed_endpoints,35002
gifhorn_partition,wire_length_um,1.63312e+06
gifhorn_partition_miss_flag,bench_cycles,127747
gifhorn_partition_miss_flag,bench_samples_per_kcycle,259.1
gifhorn_partition_miss_flag,bench_virus_end_ns,1.0078e+06
gifhorn_partition_miss_flag,bench_virus_start_ns,684663
gifhorn_partition_miss_flag,cell_area_um2,513403
gifhorn_partition_miss_flag,core_area_um2,1.47508e+06
gifhorn_partition_miss_flag,die_area_um2,1.495e+06
gifhorn_partition_miss_flag,excepted_endpoints,3844
gifhorn_partition_miss_flag,exceptions,8
gifhorn_partition_miss_flag,hold_slack_ns,0.108865
gifhorn_partition_miss_flag,max_delays_ns,7.889
gifhorn_partition_miss_flag,period_ns,7.889
gifhorn_partition_miss_flag,power_mw,89.7931
gifhorn_partition_miss_flag,setup_slack_ns,0.598472
gifhorn_partition_miss_flag,synth_cells,26799
gifhorn_partition_miss_flag,timed_endpoints,35162
gifhorn_partition_miss_flag,wire_length_um,1.67797e+06
