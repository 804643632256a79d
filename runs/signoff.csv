name,figure,value
garret_npd,bench_cycles,18432
garret_npd,bench_tones_per_cycle,2
garret_npd,cell_area_um2,5315.31
garret_npd,core_area_um2,32740.6
garret_npd,die_area_um2,33549.3
garret_npd,excepted_endpoints,312
garret_npd,exceptions,10
garret_npd,hold_slack_ns,0.00888
garret_npd,max_delays_ns,1.111
garret_npd,period_ns,1.111
garret_npd,power_mw,51.5041
garret_npd,setup_slack_ns,0.060403
garret_npd,synth_cells,25967
garret_npd,timed_endpoints,34534
garret_npd,wire_length_um,353644
garret_npd-spares,bench_cycles,18432
garret_npd-spares,bench_tones_per_cycle,2
garret_npd-spares,cell_area_um2,5374.49
garret_npd-spares,core_area_um2,32740.6
garret_npd-spares,die_area_um2,33549.3
garret_npd-spares,excepted_endpoints,312
garret_npd-spares,exceptions,10
garret_npd-spares,hold_slack_ns,0.00888
garret_npd-spares,max_delays_ns,1.111
garret_npd-spares,period_ns,1.111
garret_npd-spares,power_mw,51.5053
garret_npd-spares,setup_slack_ns,0.060403
garret_npd-spares,synth_cells,25967
garret_npd-spares,timed_endpoints,34534
garret_npd-spares,wire_length_um,354054
garret_npd-threshold,bench_cycles,18432
garret_npd-threshold,bench_tones_per_cycle,2
garret_npd-threshold,cell_area_um2,5374.49
garret_npd-threshold,core_area_um2,32740.6
garret_npd-threshold,die_area_um2,33549.3
garret_npd-threshold,excepted_endpoints,312
garret_npd-threshold,exceptions,10
garret_npd-threshold,hold_slack_ns,0.00888
garret_npd-threshold,max_delays_ns,1.111
garret_npd-threshold,period_ns,1.111
garret_npd-threshold,power_mw,51.5054
garret_npd-threshold,setup_slack_ns,0.060407
garret_npd-threshold,synth_cells,25928
garret_npd-threshold,timed_endpoints,34534
garret_npd-threshold,wire_length_um,354186
garret_npd_1ghz,bench_cycles,18432
garret_npd_1ghz,bench_tones_per_cycle,2
garret_npd_1ghz,cell_area_um2,5422.24
garret_npd_1ghz,core_area_um2,32740.6
garret_npd_1ghz,die_area_um2,33549.3
garret_npd_1ghz,excepted_endpoints,312
garret_npd_1ghz,exceptions,10
garret_npd_1ghz,hold_slack_ns,0.00989
garret_npd_1ghz,max_delays_ns,1
garret_npd_1ghz,period_ns,1
garret_npd_1ghz,power_mw,56.9388
garret_npd_1ghz,setup_slack_ns,0.060322
garret_npd_1ghz,synth_cells,26071
garret_npd_1ghz,timed_endpoints,34534
garret_npd_1ghz,wire_length_um,356356
garret_npd_compact,bench_cycles,18432
garret_npd_compact,bench_tones_per_cycle,2
garret_npd_compact,cell_area_um2,5383.34
garret_npd_compact,core_area_um2,28442.4
garret_npd_compact,die_area_um2,29196.5
garret_npd_compact,excepted_endpoints,312
garret_npd_compact,exceptions,10
garret_npd_compact,hold_slack_ns,0.009847
garret_npd_compact,max_delays_ns,1.111
garret_npd_compact,period_ns,1.111
garret_npd_compact,power_mw,28.4917
garret_npd_compact,setup_slack_ns,0.078804
garret_npd_compact,synth_cells,26043
garret_npd_compact,timed_endpoints,34558
garret_npd_compact,wire_length_um,350273
garret_npd_hist256,bench_cycles,18432
garret_npd_hist256,bench_tones_per_cycle,2
garret_npd_hist256,cell_area_um2,5449.68
garret_npd_hist256,core_area_um2,28442.4
garret_npd_hist256,die_area_um2,29196.5
garret_npd_hist256,excepted_endpoints,312
garret_npd_hist256,exceptions,10
garret_npd_hist256,hold_slack_ns,0.006124
garret_npd_hist256,max_delays_ns,1.111
garret_npd_hist256,period_ns,1.111
garret_npd_hist256,power_mw,26.2302
garret_npd_hist256,setup_slack_ns,0.103755
garret_npd_hist256,synth_cells,26082
garret_npd_hist256,timed_endpoints,34334
garret_npd_hist256,wire_length_um,409838
garret_npd_hist256_1ghz,bench_cycles,18432
garret_npd_hist256_1ghz,bench_tones_per_cycle,2
garret_npd_hist256_1ghz,cell_area_um2,5360.03
garret_npd_hist256_1ghz,core_area_um2,28442.4
garret_npd_hist256_1ghz,die_area_um2,29196.5
garret_npd_hist256_1ghz,excepted_endpoints,312
garret_npd_hist256_1ghz,exceptions,10
garret_npd_hist256_1ghz,hold_slack_ns,0.008398
garret_npd_hist256_1ghz,max_delays_ns,1
garret_npd_hist256_1ghz,period_ns,1
garret_npd_hist256_1ghz,power_mw,28.7882
garret_npd_hist256_1ghz,setup_slack_ns,0.030128
garret_npd_hist256_1ghz,synth_cells,26217
garret_npd_hist256_1ghz,timed_endpoints,34334
garret_npd_hist256_1ghz,wire_length_um,408151
garret_npd_low_power,bench_cycles,18432
garret_npd_low_power,bench_tones_per_cycle,2
garret_npd_low_power,cell_area_um2,5367.42
garret_npd_low_power,core_area_um2,32740.6
garret_npd_low_power,die_area_um2,33549.3
garret_npd_low_power,excepted_endpoints,312
garret_npd_low_power,exceptions,10
garret_npd_low_power,hold_slack_ns,0.009807
garret_npd_low_power,max_delays_ns,1.111
garret_npd_low_power,period_ns,1.111
garret_npd_low_power,power_mw,28.6018
garret_npd_low_power,setup_slack_ns,0.09242
garret_npd_low_power,synth_cells,26043
garret_npd_low_power,timed_endpoints,34558
garret_npd_low_power,wire_length_um,357581
