name,figure,value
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
