name,figure,value
dsync,bench_ds3_delivered_bps,1.34251e+08
dsync,bench_ds3_offered_bps,1.34208e+08
dsync,bench_ds3_rate_error_ppm,318
dsync,bench_e1_delivered_bps,1.29035e+08
dsync,bench_e1_offered_bps,1.29109e+08
dsync,bench_e1_rate_error_ppm,578
dsync,bench_forced_slips,704
dsync,bench_low_fill_ds3_max,32
dsync,bench_low_fill_ds3_min,25
dsync,bench_low_fill_t1_max,10
dsync,bench_low_fill_t1_min,3
dsync,bench_mixed_delivered_bps,1.30884e+08
dsync,bench_mixed_offered_bps,1.30976e+08
dsync,bench_mixed_rate_error_ppm,702
dsync,bench_seed_bypass_offsets,2
dsync,bench_slips,0
dsync,bench_t1_delivered_bps,1.29659e+08
dsync,bench_t1_offered_bps,1.29707e+08
dsync,bench_t1_rate_error_ppm,370
dsync,bench_three_bit_beats,6504
dsync,bench_visit_cycles,128
dsync,cell_area_um2,414541
dsync,core_area_um2,1.35155e+06
dsync,die_area_um2,1.46313e+06
dsync,excepted_endpoints,82
dsync,exceptions,12
dsync,hold_slack_ns,0.058865
dsync,max_delays_ns,8.7
dsync,period_ns,8.7
dsync,power_mw,26.5448
dsync,setup_slack_ns,0.384257
dsync,synth_cells,13961
dsync,timed_endpoints,19522
dsync,wire_length_um,1.5289e+06
dsync_clear_alarms,bench_ds3_delivered_bps,1.34251e+08
dsync_clear_alarms,bench_ds3_offered_bps,1.34208e+08
dsync_clear_alarms,bench_ds3_rate_error_ppm,318
dsync_clear_alarms,bench_e1_delivered_bps,1.29035e+08
dsync_clear_alarms,bench_e1_offered_bps,1.29109e+08
dsync_clear_alarms,bench_e1_rate_error_ppm,578
dsync_clear_alarms,bench_forced_slips,704
dsync_clear_alarms,bench_low_fill_ds3_max,32
dsync_clear_alarms,bench_low_fill_ds3_min,25
dsync_clear_alarms,bench_low_fill_t1_max,10
dsync_clear_alarms,bench_low_fill_t1_min,3
dsync_clear_alarms,bench_mixed_delivered_bps,1.30884e+08
dsync_clear_alarms,bench_mixed_offered_bps,1.30976e+08
dsync_clear_alarms,bench_mixed_rate_error_ppm,702
dsync_clear_alarms,bench_seed_bypass_offsets,2
dsync_clear_alarms,bench_slips,0
dsync_clear_alarms,bench_t1_delivered_bps,1.29659e+08
dsync_clear_alarms,bench_t1_offered_bps,1.29707e+08
dsync_clear_alarms,bench_t1_rate_error_ppm,370
dsync_clear_alarms,bench_three_bit_beats,6504
dsync_clear_alarms,bench_visit_cycles,128
dsync_clear_alarms,cell_area_um2,418932
dsync_clear_alarms,core_area_um2,1.35155e+06
dsync_clear_alarms,die_area_um2,1.46313e+06
dsync_clear_alarms,excepted_endpoints,82
dsync_clear_alarms,exceptions,12
dsync_clear_alarms,hold_slack_ns,0.06612
dsync_clear_alarms,max_delays_ns,8.7
dsync_clear_alarms,period_ns,8.7
dsync_clear_alarms,power_mw,26.611
dsync_clear_alarms,setup_slack_ns,0.402973
dsync_clear_alarms,synth_cells,14223
dsync_clear_alarms,timed_endpoints,19527
dsync_clear_alarms,wire_length_um,1.58865e+06
dsync_diodes,bench_ds3_delivered_bps,1.34251e+08
dsync_diodes,bench_ds3_offered_bps,1.34208e+08
dsync_diodes,bench_ds3_rate_error_ppm,318
dsync_diodes,bench_e1_delivered_bps,1.29035e+08
dsync_diodes,bench_e1_offered_bps,1.29109e+08
dsync_diodes,bench_e1_rate_error_ppm,578
dsync_diodes,bench_forced_slips,704
dsync_diodes,bench_low_fill_ds3_max,32
dsync_diodes,bench_low_fill_ds3_min,25
dsync_diodes,bench_low_fill_t1_max,10
dsync_diodes,bench_low_fill_t1_min,3
dsync_diodes,bench_mixed_delivered_bps,1.30884e+08
dsync_diodes,bench_mixed_offered_bps,1.30976e+08
dsync_diodes,bench_mixed_rate_error_ppm,702
dsync_diodes,bench_seed_bypass_offsets,2
dsync_diodes,bench_slips,0
dsync_diodes,bench_t1_delivered_bps,1.29659e+08
dsync_diodes,bench_t1_offered_bps,1.29707e+08
dsync_diodes,bench_t1_rate_error_ppm,370
dsync_diodes,bench_three_bit_beats,6504
dsync_diodes,bench_visit_cycles,128
dsync_diodes,cell_area_um2,417835
dsync_diodes,core_area_um2,1.35155e+06
dsync_diodes,die_area_um2,1.46313e+06
dsync_diodes,excepted_endpoints,86
dsync_diodes,exceptions,12
dsync_diodes,hold_slack_ns,0.072623
dsync_diodes,max_delays_ns,8.7
dsync_diodes,period_ns,8.7
dsync_diodes,power_mw,12.9977
dsync_diodes,setup_slack_ns,0.040098
dsync_diodes,synth_cells,13909
dsync_diodes,timed_endpoints,19667
dsync_diodes,wire_length_um,1.56556e+06
dsync_fifo_clear,bench_ds3_delivered_bps,1.34251e+08
dsync_fifo_clear,bench_ds3_offered_bps,1.34208e+08
dsync_fifo_clear,bench_ds3_rate_error_ppm,318
dsync_fifo_clear,bench_e1_delivered_bps,1.29035e+08
dsync_fifo_clear,bench_e1_offered_bps,1.29109e+08
dsync_fifo_clear,bench_e1_rate_error_ppm,578
dsync_fifo_clear,bench_forced_slips,704
dsync_fifo_clear,bench_low_fill_ds3_max,32
dsync_fifo_clear,bench_low_fill_ds3_min,25
dsync_fifo_clear,bench_low_fill_t1_max,10
dsync_fifo_clear,bench_low_fill_t1_min,3
dsync_fifo_clear,bench_mixed_delivered_bps,1.30884e+08
dsync_fifo_clear,bench_mixed_offered_bps,1.30976e+08
dsync_fifo_clear,bench_mixed_rate_error_ppm,702
dsync_fifo_clear,bench_seed_bypass_offsets,2
dsync_fifo_clear,bench_slips,0
dsync_fifo_clear,bench_t1_delivered_bps,1.29659e+08
dsync_fifo_clear,bench_t1_offered_bps,1.29707e+08
dsync_fifo_clear,bench_t1_rate_error_ppm,370
dsync_fifo_clear,bench_three_bit_beats,6504
dsync_fifo_clear,bench_visit_cycles,128
dsync_fifo_clear,cell_area_um2,414505
dsync_fifo_clear,core_area_um2,1.35155e+06
dsync_fifo_clear,die_area_um2,1.46313e+06
dsync_fifo_clear,excepted_endpoints,86
dsync_fifo_clear,exceptions,12
dsync_fifo_clear,hold_slack_ns,0.072434
dsync_fifo_clear,max_delays_ns,8.7
dsync_fifo_clear,period_ns,8.7
dsync_fifo_clear,power_mw,12.9602
dsync_fifo_clear,setup_slack_ns,0.055662
dsync_fifo_clear,synth_cells,13909
dsync_fifo_clear,timed_endpoints,19667
dsync_fifo_clear,wire_length_um,1.55979e+06
dsync_power,bench_ds3_delivered_bps,1.34251e+08
dsync_power,bench_ds3_offered_bps,1.34208e+08
dsync_power,bench_ds3_rate_error_ppm,318
dsync_power,bench_e1_delivered_bps,1.29035e+08
dsync_power,bench_e1_offered_bps,1.29109e+08
dsync_power,bench_e1_rate_error_ppm,578
dsync_power,bench_forced_slips,704
dsync_power,bench_low_fill_ds3_max,32
dsync_power,bench_low_fill_ds3_min,25
dsync_power,bench_low_fill_t1_max,10
dsync_power,bench_low_fill_t1_min,3
dsync_power,bench_mixed_delivered_bps,1.30884e+08
dsync_power,bench_mixed_offered_bps,1.30976e+08
dsync_power,bench_mixed_rate_error_ppm,702
dsync_power,bench_seed_bypass_offsets,2
dsync_power,bench_slips,0
dsync_power,bench_t1_delivered_bps,1.29659e+08
dsync_power,bench_t1_offered_bps,1.29707e+08
dsync_power,bench_t1_rate_error_ppm,370
dsync_power,bench_three_bit_beats,6504
dsync_power,bench_visit_cycles,128
dsync_power,cell_area_um2,414505
dsync_power,core_area_um2,1.35155e+06
dsync_power,die_area_um2,1.46313e+06
dsync_power,excepted_endpoints,84
dsync_power,exceptions,12
dsync_power,hold_slack_ns,0.074048
dsync_power,max_delays_ns,8.7
dsync_power,period_ns,8.7
dsync_power,power_mw,12.9392
dsync_power,setup_slack_ns,0.059397
dsync_power,synth_cells,13898
dsync_power,timed_endpoints,19645
dsync_power,wire_length_um,1.55686e+06
