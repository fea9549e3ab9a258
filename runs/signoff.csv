name,figure,value
gifhorn,bench_cycles,127747
gifhorn,bench_samples_per_kcycle,259.1
gifhorn,bench_virus_end_ns,1.0078e+06
gifhorn,bench_virus_start_ns,684663
gifhorn,cell_area_um2,106511
gifhorn,core_area_um2,6.91692e+06
gifhorn,die_area_um2,6.962e+06
gifhorn,excepted_endpoints,1584
gifhorn,exceptions,13
gifhorn,hold_slack_ns,0.131762
gifhorn,max_delays_ns,10.889
gifhorn,period_ns,7.889
gifhorn,power_mw,384.947
gifhorn,setup_slack_ns,1.46476
gifhorn,synth_cells,3271
gifhorn,timed_endpoints,9008
gifhorn,wire_length_um,865627
gifhorn_150mhz,bench_cycles,127747
gifhorn_150mhz,bench_samples_per_kcycle,259.1
gifhorn_150mhz,bench_virus_end_ns,851689
gifhorn_150mhz,bench_virus_start_ns,578609
gifhorn_150mhz,cell_area_um2,106511
gifhorn_150mhz,core_area_um2,6.91692e+06
gifhorn_150mhz,die_area_um2,6.962e+06
gifhorn_150mhz,excepted_endpoints,1584
gifhorn_150mhz,exceptions,13
gifhorn_150mhz,hold_slack_ns,0.131762
gifhorn_150mhz,max_delays_ns,9.667
gifhorn_150mhz,period_ns,6.667
gifhorn_150mhz,power_mw,455.474
gifhorn_150mhz,setup_slack_ns,0.623667
gifhorn_150mhz,synth_cells,3271
gifhorn_150mhz,timed_endpoints,9008
gifhorn_150mhz,wire_length_um,865627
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
gifhorn_partition,bench_cycles,127747
gifhorn_partition,bench_samples_per_kcycle,259.1
gifhorn_partition,bench_virus_end_ns,1.0078e+06
gifhorn_partition,bench_virus_start_ns,684663
gifhorn_partition,cell_area_um2,521885
gifhorn_partition,core_area_um2,1.47508e+06
gifhorn_partition,die_area_um2,1.495e+06
gifhorn_partition,excepted_endpoints,4012
gifhorn_partition,exceptions,8
gifhorn_partition,hold_slack_ns,0.124591
gifhorn_partition,max_delays_ns,7.889
gifhorn_partition,period_ns,7.889
gifhorn_partition,power_mw,92.7419
gifhorn_partition,setup_slack_ns,1.39842
gifhorn_partition,synth_cells,27225
gifhorn_partition,timed_endpoints,35362
gifhorn_partition,wire_length_um,1.65687e+06
gifhorn_partition_150mhz,bench_cycles,127747
gifhorn_partition_150mhz,bench_samples_per_kcycle,259.1
gifhorn_partition_150mhz,bench_virus_end_ns,851689
gifhorn_partition_150mhz,bench_virus_start_ns,578609
gifhorn_partition_150mhz,cell_area_um2,521885
gifhorn_partition_150mhz,core_area_um2,1.47508e+06
gifhorn_partition_150mhz,die_area_um2,1.495e+06
gifhorn_partition_150mhz,excepted_endpoints,4012
gifhorn_partition_150mhz,exceptions,8
gifhorn_partition_150mhz,hold_slack_ns,0.124591
gifhorn_partition_150mhz,max_delays_ns,6.667
gifhorn_partition_150mhz,period_ns,6.667
gifhorn_partition_150mhz,power_mw,109.738
gifhorn_partition_150mhz,setup_slack_ns,0.220913
gifhorn_partition_150mhz,synth_cells,27225
gifhorn_partition_150mhz,timed_endpoints,35362
gifhorn_partition_150mhz,wire_length_um,1.65687e+06
