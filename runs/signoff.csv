name,figure,value
txe_tile,bench_gap_length0_pair,2
txe_tile,bench_gap_nop,1
txe_tile,bench_gap_setdesc_a_in_use,3
txe_tile,bench_gap_setdesc_b_in_use,3
txe_tile,bench_gap_setdesc_behind_length0,3
txe_tile,bench_gap_setdesc_next_in_use,3
txe_tile,bench_gap_setdesc_other,1
txe_tile,bench_gap_setdesc_unused_field,0
txe_tile,bench_gap_undefined_opcode,1
txe_tile,bench_issue_rate_macs_length1,1
txe_tile,bench_issue_rate_macs_length33,1
txe_tile,bench_issue_rate_macv_length1,1
txe_tile,bench_issue_rate_macv_length2,1
txe_tile,bench_issue_rate_macv_length33,1
txe_tile,bench_issue_rate_macv_length9,1
txe_tile,bench_ring_reset_sweep_defaults,8
txe_tile,bench_ring_reset_sweep_kept,12
txe_tile,bench_rx_words_per_cycle_load,0.883
txe_tile,bench_rx_words_per_cycle_queue2,1
txe_tile,bench_vectors_per_cycle,0.98
txe_tile,bench_workload_end_ns,7062.8
txe_tile,bench_workload_start_ns,2599.4
txe_tile,cell_area_um2,1327.23
txe_tile,core_area_um2,2298.16
txe_tile,die_area_um2,2408.15
txe_tile,excepted_endpoints,0
txe_tile,exceptions,1
txe_tile,hold_slack_ns,0.004942
txe_tile,period_ns,1.0667
txe_tile,power_mw,2.52146
txe_tile,setup_slack_ns,0.049815
txe_tile,synth_cells,6738
txe_tile,timed_endpoints,9275
txe_tile,wire_length_um,37189.4
txe_tile_1ghz,bench_gap_length0_pair,2
txe_tile_1ghz,bench_gap_nop,1
txe_tile_1ghz,bench_gap_setdesc_a_in_use,3
txe_tile_1ghz,bench_gap_setdesc_b_in_use,3
txe_tile_1ghz,bench_gap_setdesc_behind_length0,3
txe_tile_1ghz,bench_gap_setdesc_next_in_use,3
txe_tile_1ghz,bench_gap_setdesc_other,1
txe_tile_1ghz,bench_gap_setdesc_unused_field,0
txe_tile_1ghz,bench_gap_undefined_opcode,1
txe_tile_1ghz,bench_issue_rate_macs_length1,1
txe_tile_1ghz,bench_issue_rate_macs_length33,1
txe_tile_1ghz,bench_issue_rate_macv_length1,1
txe_tile_1ghz,bench_issue_rate_macv_length2,1
txe_tile_1ghz,bench_issue_rate_macv_length33,1
txe_tile_1ghz,bench_issue_rate_macv_length9,1
txe_tile_1ghz,bench_ring_reset_sweep_defaults,8
txe_tile_1ghz,bench_ring_reset_sweep_kept,12
txe_tile_1ghz,bench_rx_words_per_cycle_load,0.883
txe_tile_1ghz,bench_rx_words_per_cycle_queue2,1
txe_tile_1ghz,bench_vectors_per_cycle,0.98
txe_tile_1ghz,bench_workload_end_ns,6631.5
txe_tile_1ghz,bench_workload_start_ns,2444.5
txe_tile_1ghz,cell_area_um2,1329.94
txe_tile_1ghz,core_area_um2,2298.16
txe_tile_1ghz,die_area_um2,2408.15
txe_tile_1ghz,excepted_endpoints,0
txe_tile_1ghz,exceptions,1
txe_tile_1ghz,hold_slack_ns,0.004589
txe_tile_1ghz,period_ns,1
txe_tile_1ghz,power_mw,2.67732
txe_tile_1ghz,setup_slack_ns,0.077047
txe_tile_1ghz,synth_cells,6748
txe_tile_1ghz,timed_endpoints,9275
txe_tile_1ghz,wire_length_um,36199.6
txe_tile_revb,bench_gap_length0_pair,2
txe_tile_revb,bench_gap_nop,1
txe_tile_revb,bench_gap_setdesc_a_in_use,3
txe_tile_revb,bench_gap_setdesc_b_in_use,3
txe_tile_revb,bench_gap_setdesc_behind_length0,3
txe_tile_revb,bench_gap_setdesc_next_in_use,3
txe_tile_revb,bench_gap_setdesc_other,1
txe_tile_revb,bench_gap_setdesc_unused_field,0
txe_tile_revb,bench_gap_undefined_opcode,1
txe_tile_revb,bench_issue_rate_macs_length1,1
txe_tile_revb,bench_issue_rate_macs_length33,1
txe_tile_revb,bench_issue_rate_macv_length1,1
txe_tile_revb,bench_issue_rate_macv_length2,1
txe_tile_revb,bench_issue_rate_macv_length33,1
txe_tile_revb,bench_issue_rate_macv_length9,1
txe_tile_revb,bench_ring_reset_sweep_defaults,8
txe_tile_revb,bench_ring_reset_sweep_kept,12
txe_tile_revb,bench_rx_words_per_cycle_load,0.883
txe_tile_revb,bench_rx_words_per_cycle_queue2,1
txe_tile_revb,bench_vectors_per_cycle,0.98
txe_tile_revb,bench_workload_end_ns,7062.8
txe_tile_revb,bench_workload_start_ns,2599.4
txe_tile_revb,cell_area_um2,1333.5
txe_tile_revb,core_area_um2,2298.16
txe_tile_revb,die_area_um2,2408.15
txe_tile_revb,excepted_endpoints,0
txe_tile_revb,exceptions,1
txe_tile_revb,hold_slack_ns,0.00536
txe_tile_revb,period_ns,1.0667
txe_tile_revb,power_mw,2.57502
txe_tile_revb,setup_slack_ns,0.046188
txe_tile_revb,synth_cells,6738
txe_tile_revb,timed_endpoints,9275
txe_tile_revb,wire_length_um,37169.8
txe_top,bench_gap_length0_pair,2
txe_top,bench_gap_nop,1
txe_top,bench_gap_setdesc_a_in_use,3
txe_top,bench_gap_setdesc_b_in_use,3
txe_top,bench_gap_setdesc_behind_length0,3
txe_top,bench_gap_setdesc_next_in_use,3
txe_top,bench_gap_setdesc_other,1
txe_top,bench_gap_setdesc_unused_field,0
txe_top,bench_gap_undefined_opcode,1
txe_top,bench_issue_rate_macs_length1,1
txe_top,bench_issue_rate_macs_length33,1
txe_top,bench_issue_rate_macv_length1,1
txe_top,bench_issue_rate_macv_length2,1
txe_top,bench_issue_rate_macv_length33,1
txe_top,bench_issue_rate_macv_length9,1
txe_top,bench_reset_load_new,5
txe_top,bench_reset_load_old,18
txe_top,bench_reset_map_defaults,6
txe_top,bench_reset_map_kept,23
txe_top,bench_reset_map_worst_credit_ns,43.7
txe_top,bench_ring_reset_sweep_defaults,8
txe_top,bench_ring_reset_sweep_kept,12
txe_top,bench_rx_words_per_cycle_load,0.883
txe_top,bench_rx_words_per_cycle_queue2,1
txe_top,bench_vectors_per_cycle,0.98
txe_top,bench_workload_end_ns,7062.8
txe_top,bench_workload_start_ns,2599.4
txe_top,cell_area_um2,3910.56
txe_top,core_area_um2,48308.8
txe_top,die_area_um2,48794.6
txe_top,excepted_endpoints,832
txe_top,exceptions,16
txe_top,hold_slack_ns,0.003537
txe_top,max_delays_ns,11.0667
txe_top,period_ns,1.0667
txe_top,power_mw,81.6558
txe_top,setup_slack_ns,0.025711
txe_top,synth_cells,15469
txe_top,timed_endpoints,31105
txe_top,wire_length_um,396421
txe_top_1ghz,bench_gap_length0_pair,2
txe_top_1ghz,bench_gap_nop,1
txe_top_1ghz,bench_gap_setdesc_a_in_use,3
txe_top_1ghz,bench_gap_setdesc_b_in_use,3
txe_top_1ghz,bench_gap_setdesc_behind_length0,3
txe_top_1ghz,bench_gap_setdesc_next_in_use,3
txe_top_1ghz,bench_gap_setdesc_other,1
txe_top_1ghz,bench_gap_setdesc_unused_field,0
txe_top_1ghz,bench_gap_undefined_opcode,1
txe_top_1ghz,bench_issue_rate_macs_length1,1
txe_top_1ghz,bench_issue_rate_macs_length33,1
txe_top_1ghz,bench_issue_rate_macv_length1,1
txe_top_1ghz,bench_issue_rate_macv_length2,1
txe_top_1ghz,bench_issue_rate_macv_length33,1
txe_top_1ghz,bench_issue_rate_macv_length9,1
txe_top_1ghz,bench_reset_load_new,5
txe_top_1ghz,bench_reset_load_old,18
txe_top_1ghz,bench_reset_map_defaults,6
txe_top_1ghz,bench_reset_map_kept,23
txe_top_1ghz,bench_reset_map_worst_credit_ns,43
txe_top_1ghz,bench_ring_reset_sweep_defaults,8
txe_top_1ghz,bench_ring_reset_sweep_kept,12
txe_top_1ghz,bench_rx_words_per_cycle_load,0.883
txe_top_1ghz,bench_rx_words_per_cycle_queue2,1
txe_top_1ghz,bench_vectors_per_cycle,0.98
txe_top_1ghz,bench_workload_end_ns,6631.5
txe_top_1ghz,bench_workload_start_ns,2444.5
txe_top_1ghz,cell_area_um2,4030.36
txe_top_1ghz,core_area_um2,48308.8
txe_top_1ghz,die_area_um2,48794.6
txe_top_1ghz,excepted_endpoints,832
txe_top_1ghz,exceptions,16
txe_top_1ghz,hold_slack_ns,0.004194
txe_top_1ghz,max_delays_ns,11
txe_top_1ghz,period_ns,1
txe_top_1ghz,power_mw,87.0945
txe_top_1ghz,setup_slack_ns,0.02235
txe_top_1ghz,synth_cells,15754
txe_top_1ghz,timed_endpoints,31105
txe_top_1ghz,wire_length_um,392981
txe_top_1ghz_eco1,bench_gap_length0_pair,2
txe_top_1ghz_eco1,bench_gap_nop,1
txe_top_1ghz_eco1,bench_gap_setdesc_a_in_use,3
txe_top_1ghz_eco1,bench_gap_setdesc_b_in_use,3
txe_top_1ghz_eco1,bench_gap_setdesc_behind_length0,3
txe_top_1ghz_eco1,bench_gap_setdesc_next_in_use,3
txe_top_1ghz_eco1,bench_gap_setdesc_other,1
txe_top_1ghz_eco1,bench_gap_setdesc_unused_field,0
txe_top_1ghz_eco1,bench_gap_undefined_opcode,1
txe_top_1ghz_eco1,bench_issue_rate_macs_length1,1
txe_top_1ghz_eco1,bench_issue_rate_macs_length33,1
txe_top_1ghz_eco1,bench_issue_rate_macv_length1,1
txe_top_1ghz_eco1,bench_issue_rate_macv_length2,1
txe_top_1ghz_eco1,bench_issue_rate_macv_length33,1
txe_top_1ghz_eco1,bench_issue_rate_macv_length9,1
txe_top_1ghz_eco1,bench_reset_load_new,5
txe_top_1ghz_eco1,bench_reset_load_old,18
txe_top_1ghz_eco1,bench_reset_map_defaults,6
txe_top_1ghz_eco1,bench_reset_map_kept,23
txe_top_1ghz_eco1,bench_reset_map_worst_credit_ns,43
txe_top_1ghz_eco1,bench_ring_reset_sweep_defaults,8
txe_top_1ghz_eco1,bench_ring_reset_sweep_kept,12
txe_top_1ghz_eco1,bench_rx_words_per_cycle_load,0.883
txe_top_1ghz_eco1,bench_rx_words_per_cycle_queue2,1
txe_top_1ghz_eco1,bench_vectors_per_cycle,0.98
txe_top_1ghz_eco1,bench_workload_end_ns,6631.5
txe_top_1ghz_eco1,bench_workload_start_ns,2444.5
txe_top_1ghz_eco1,cell_area_um2,4032.19
txe_top_1ghz_eco1,core_area_um2,48308.8
txe_top_1ghz_eco1,die_area_um2,48794.6
txe_top_1ghz_eco1,excepted_endpoints,832
txe_top_1ghz_eco1,exceptions,16
txe_top_1ghz_eco1,hold_slack_ns,0.004204
txe_top_1ghz_eco1,max_delays_ns,11
txe_top_1ghz_eco1,period_ns,1
txe_top_1ghz_eco1,power_mw,87.0949
txe_top_1ghz_eco1,setup_slack_ns,0.023093
txe_top_1ghz_eco1,synth_cells,15423
txe_top_1ghz_eco1,timed_endpoints,31105
txe_top_1ghz_eco1,wire_length_um,393168
txe_top_eco1,bench_gap_length0_pair,2
txe_top_eco1,bench_gap_nop,1
txe_top_eco1,bench_gap_setdesc_a_in_use,3
txe_top_eco1,bench_gap_setdesc_b_in_use,3
txe_top_eco1,bench_gap_setdesc_behind_length0,3
txe_top_eco1,bench_gap_setdesc_next_in_use,3
txe_top_eco1,bench_gap_setdesc_other,1
txe_top_eco1,bench_gap_setdesc_unused_field,0
txe_top_eco1,bench_gap_undefined_opcode,1
txe_top_eco1,bench_issue_rate_macs_length1,1
txe_top_eco1,bench_issue_rate_macs_length33,1
txe_top_eco1,bench_issue_rate_macv_length1,1
txe_top_eco1,bench_issue_rate_macv_length2,1
txe_top_eco1,bench_issue_rate_macv_length33,1
txe_top_eco1,bench_issue_rate_macv_length9,1
txe_top_eco1,bench_reset_load_new,5
txe_top_eco1,bench_reset_load_old,18
txe_top_eco1,bench_reset_map_defaults,6
txe_top_eco1,bench_reset_map_kept,23
txe_top_eco1,bench_reset_map_worst_credit_ns,43.7
txe_top_eco1,bench_ring_reset_sweep_defaults,8
txe_top_eco1,bench_ring_reset_sweep_kept,12
txe_top_eco1,bench_rx_words_per_cycle_load,0.883
txe_top_eco1,bench_rx_words_per_cycle_queue2,1
txe_top_eco1,bench_vectors_per_cycle,0.98
txe_top_eco1,bench_workload_end_ns,7062.8
txe_top_eco1,bench_workload_start_ns,2599.4
txe_top_eco1,cell_area_um2,3912.38
txe_top_eco1,core_area_um2,48308.8
txe_top_eco1,die_area_um2,48794.6
txe_top_eco1,excepted_endpoints,832
txe_top_eco1,exceptions,16
txe_top_eco1,hold_slack_ns,0.003559
txe_top_eco1,max_delays_ns,11.0667
txe_top_eco1,period_ns,1.0667
txe_top_eco1,power_mw,81.6559
txe_top_eco1,setup_slack_ns,0.025711
txe_top_eco1,synth_cells,15726
txe_top_eco1,timed_endpoints,31105
txe_top_eco1,wire_length_um,396587
txe_top_revb,bench_gap_length0_pair,2
txe_top_revb,bench_gap_nop,1
txe_top_revb,bench_gap_setdesc_a_in_use,3
txe_top_revb,bench_gap_setdesc_b_in_use,3
txe_top_revb,bench_gap_setdesc_behind_length0,3
txe_top_revb,bench_gap_setdesc_next_in_use,3
txe_top_revb,bench_gap_setdesc_other,1
txe_top_revb,bench_gap_setdesc_unused_field,0
txe_top_revb,bench_gap_undefined_opcode,1
txe_top_revb,bench_issue_rate_macs_length1,1
txe_top_revb,bench_issue_rate_macs_length33,1
txe_top_revb,bench_issue_rate_macv_length1,1
txe_top_revb,bench_issue_rate_macv_length2,1
txe_top_revb,bench_issue_rate_macv_length33,1
txe_top_revb,bench_issue_rate_macv_length9,1
txe_top_revb,bench_reset_load_new,5
txe_top_revb,bench_reset_load_old,18
txe_top_revb,bench_reset_map_defaults,6
txe_top_revb,bench_reset_map_kept,23
txe_top_revb,bench_reset_map_worst_credit_ns,43.7
txe_top_revb,bench_ring_reset_sweep_defaults,8
txe_top_revb,bench_ring_reset_sweep_kept,12
txe_top_revb,bench_rx_words_per_cycle_load,0.883
txe_top_revb,bench_rx_words_per_cycle_queue2,1
txe_top_revb,bench_vectors_per_cycle,0.98
txe_top_revb,bench_workload_end_ns,7062.8
txe_top_revb,bench_workload_start_ns,2599.4
txe_top_revb,cell_area_um2,4090.75
txe_top_revb,core_area_um2,48308.8
txe_top_revb,die_area_um2,48794.6
txe_top_revb,excepted_endpoints,832
txe_top_revb,exceptions,16
txe_top_revb,hold_slack_ns,0.004511
txe_top_revb,max_delays_ns,11.0667
txe_top_revb,period_ns,1.0667
txe_top_revb,power_mw,82.257
txe_top_revb,setup_slack_ns,0.022783
txe_top_revb,synth_cells,15700
txe_top_revb,timed_endpoints,31105
txe_top_revb,wire_length_um,388635
txe_top_revb_eco2,bench_gap_length0_pair,2
txe_top_revb_eco2,bench_gap_nop,1
txe_top_revb_eco2,bench_gap_setdesc_a_in_use,3
txe_top_revb_eco2,bench_gap_setdesc_b_in_use,3
txe_top_revb_eco2,bench_gap_setdesc_behind_length0,3
txe_top_revb_eco2,bench_gap_setdesc_next_in_use,3
txe_top_revb_eco2,bench_gap_setdesc_other,1
txe_top_revb_eco2,bench_gap_setdesc_unused_field,0
txe_top_revb_eco2,bench_gap_undefined_opcode,1
txe_top_revb_eco2,bench_issue_rate_macs_length1,1
txe_top_revb_eco2,bench_issue_rate_macs_length33,1
txe_top_revb_eco2,bench_issue_rate_macv_length1,1
txe_top_revb_eco2,bench_issue_rate_macv_length2,1
txe_top_revb_eco2,bench_issue_rate_macv_length33,1
txe_top_revb_eco2,bench_issue_rate_macv_length9,1
txe_top_revb_eco2,bench_reset_load_new,5
txe_top_revb_eco2,bench_reset_load_old,18
txe_top_revb_eco2,bench_reset_map_defaults,6
txe_top_revb_eco2,bench_reset_map_kept,23
txe_top_revb_eco2,bench_reset_map_worst_credit_ns,43.7
txe_top_revb_eco2,bench_ring_reset_sweep_defaults,8
txe_top_revb_eco2,bench_ring_reset_sweep_kept,12
txe_top_revb_eco2,bench_rx_words_per_cycle_load,0.883
txe_top_revb_eco2,bench_rx_words_per_cycle_queue2,1
txe_top_revb_eco2,bench_vectors_per_cycle,0.98
txe_top_revb_eco2,bench_workload_end_ns,7062.8
txe_top_revb_eco2,bench_workload_start_ns,2599.4
txe_top_revb_eco2,cell_area_um2,4090.75
txe_top_revb_eco2,core_area_um2,48308.8
txe_top_revb_eco2,die_area_um2,48794.6
txe_top_revb_eco2,excepted_endpoints,832
txe_top_revb_eco2,exceptions,16
txe_top_revb_eco2,hold_slack_ns,0.00448
txe_top_revb_eco2,max_delays_ns,11.0667
txe_top_revb_eco2,period_ns,1.0667
txe_top_revb_eco2,power_mw,82.2585
txe_top_revb_eco2,setup_slack_ns,0.023789
txe_top_revb_eco2,synth_cells,15478
txe_top_revb_eco2,timed_endpoints,31105
txe_top_revb_eco2,wire_length_um,389284
txe_top_wide,bench_gap_length0_pair,2
txe_top_wide,bench_gap_nop,1
txe_top_wide,bench_gap_setdesc_a_in_use,3
txe_top_wide,bench_gap_setdesc_b_in_use,3
txe_top_wide,bench_gap_setdesc_behind_length0,3
txe_top_wide,bench_gap_setdesc_next_in_use,3
txe_top_wide,bench_gap_setdesc_other,1
txe_top_wide,bench_gap_setdesc_unused_field,0
txe_top_wide,bench_gap_undefined_opcode,1
txe_top_wide,bench_issue_rate_macs_length1,1
txe_top_wide,bench_issue_rate_macs_length33,1
txe_top_wide,bench_issue_rate_macv_length1,1
txe_top_wide,bench_issue_rate_macv_length2,1
txe_top_wide,bench_issue_rate_macv_length33,1
txe_top_wide,bench_issue_rate_macv_length9,1
txe_top_wide,bench_reset_load_new,5
txe_top_wide,bench_reset_load_old,18
txe_top_wide,bench_reset_map_defaults,6
txe_top_wide,bench_reset_map_kept,23
txe_top_wide,bench_reset_map_worst_credit_ns,43.7
txe_top_wide,bench_ring_reset_sweep_defaults,8
txe_top_wide,bench_ring_reset_sweep_kept,12
txe_top_wide,bench_rx_words_per_cycle_load,0.883
txe_top_wide,bench_rx_words_per_cycle_queue2,1
txe_top_wide,bench_vectors_per_cycle,0.98
txe_top_wide,bench_workload_end_ns,7062.8
txe_top_wide,bench_workload_start_ns,2599.4
txe_top_wide,cell_area_um2,3992.73
txe_top_wide,core_area_um2,48308.8
txe_top_wide,die_area_um2,48794.6
txe_top_wide,excepted_endpoints,832
txe_top_wide,exceptions,16
txe_top_wide,hold_slack_ns,0.003509
txe_top_wide,max_delays_ns,11.0667
txe_top_wide,period_ns,1.0667
txe_top_wide,power_mw,71.3597
txe_top_wide,setup_slack_ns,0.011806
txe_top_wide,synth_cells,15727
txe_top_wide,timed_endpoints,31025
txe_top_wide,wire_length_um,377814
