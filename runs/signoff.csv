name,figure,value
gifhorn,bench_cycles,127747
gifhorn,bench_samples_per_kcycle,259.1
gifhorn,bench_virus_end_ns,1.0078e+06
gifhorn,bench_virus_start_ns,684663
gifhorn,cell_area_um2,109655
gifhorn,core_area_um2,6.91692e+06
gifhorn,die_area_um2,6.962e+06
gifhorn,excepted_endpoints,1192
gifhorn,exceptions,12
gifhorn,hold_slack_ns,0.077829
gifhorn,max_delays_ns,7.889
gifhorn,period_ns,7.889
gifhorn,power_mw,371.304
gifhorn,setup_slack_ns,1.23512
gifhorn,synth_cells,3948
gifhorn,timed_endpoints,10436
gifhorn,wire_length_um,826847
gifhorn_partition,bench_cycles,127747
gifhorn_partition,bench_samples_per_kcycle,259.1
gifhorn_partition,bench_virus_end_ns,1.0078e+06
gifhorn_partition,bench_virus_start_ns,684663
gifhorn_partition,cell_area_um2,490503
gifhorn_partition,core_area_um2,1.47508e+06
gifhorn_partition,die_area_um2,1.495e+06
gifhorn_partition,excepted_endpoints,3484
gifhorn_partition,exceptions,8
gifhorn_partition,hold_slack_ns,0.087145
gifhorn_partition,max_delays_ns,7.889
gifhorn_partition,period_ns,7.889
gifhorn_partition,power_mw,89.2083
gifhorn_partition,setup_slack_ns,0.400975
gifhorn_partition,synth_cells,26563
gifhorn_partition,timed_endpoints,34642
gifhorn_partition,wire_length_um,1.62381e+06
