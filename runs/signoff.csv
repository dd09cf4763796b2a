name,figure,value
tdma,bench_ar_completion_to_valid_cycles,6
tdma,bench_aw_completion_to_valid_cycles,6
tdma,bench_burst1_read_lines_per_cycle,0.5242
tdma,bench_burst1_write_lines_per_cycle,0.5008
tdma,bench_burst2_read_lines_per_cycle,0.937
tdma,bench_burst2_write_lines_per_cycle,1
tdma,bench_burst3_read_lines_per_cycle,0.9197
tdma,bench_burst3_write_lines_per_cycle,1
tdma,bench_cycles,344897
tdma,bench_fault_hold0_write_lines_lost,1409
tdma,bench_fault_hold1_write_lines_lost,1405
tdma,bench_fault_hold2_write_lines_lost,1409
tdma,bench_first_touch_one_set_read_lines_per_cycle,1
tdma,bench_first_touch_one_set_write_lines_per_cycle,1
tdma,bench_first_touch_read_lines_per_cycle,0.9429
tdma,bench_first_touch_rows1_read_lines_per_cycle,0.5001
tdma,bench_first_touch_rows1_write_lines_per_cycle,0.5
tdma,bench_first_touch_rows2_read_lines_per_cycle,1
tdma,bench_first_touch_rows2_write_lines_per_cycle,1
tdma,bench_first_touch_write_lines_per_cycle,1
tdma,bench_passed_read_after_fault_cycles,473
tdma,bench_passed_read_after_kept_cycles,473
tdma,bench_passed_read_after_pending_cycles,473
tdma,bench_passed_read_control_cycles,474
tdma,bench_passed_write_after_kept_cycles,833
tdma,bench_passed_write_after_pending_cycles,832
tdma,bench_passed_write_control_cycles,833
tdma,bench_read_lines_per_cycle,1
tdma,bench_sustained_burst1_read_lines_per_cycle,0.5005
tdma,bench_sustained_burst1_write_lines_per_cycle,0.5
tdma,bench_sustained_burst2_read_lines_per_cycle,1
tdma,bench_sustained_burst2_write_lines_per_cycle,1
tdma,bench_sustained_burst3_read_lines_per_cycle,1
tdma,bench_sustained_burst3_write_lines_per_cycle,1
tdma,bench_sustained_burst8_read_lines_per_cycle,1
tdma,bench_sustained_burst8_write_lines_per_cycle,1
tdma,bench_tile512_read_lines_per_cycle,0.3087
tdma,bench_tile512_write_lines_per_cycle,0.3089
tdma,bench_warm_read_lines_per_cycle,0.8634
tdma,bench_warm_write_lines_per_cycle,0.8407
tdma,bench_write_lines_per_cycle,0.9903
tdma,bench_write_stall_cycles_per_fault,811
tdma,cell_area_um2,17632.3
tdma,core_area_um2,57354.8
tdma,die_area_um2,58003.9
tdma,excepted_endpoints,3974
tdma,exceptions,21
tdma,hold_slack_ns,0.011943
tdma,max_delays_ns,1
tdma,period_ns,1
tdma,power_mw,193.673
tdma,setup_slack_ns,0.020548
tdma,synth_cells,89358
tdma,timed_endpoints,135642
tdma,wire_length_um,984539
tdma_b,bench_ar_completion_to_valid_cycles,6
tdma_b,bench_aw_completion_to_valid_cycles,6
tdma_b,bench_burst1_read_lines_per_cycle,0.5242
tdma_b,bench_burst1_write_lines_per_cycle,0.5008
tdma_b,bench_burst2_read_lines_per_cycle,0.937
tdma_b,bench_burst2_write_lines_per_cycle,1
tdma_b,bench_burst3_read_lines_per_cycle,0.9197
tdma_b,bench_burst3_write_lines_per_cycle,1
tdma_b,bench_cycles,344897
tdma_b,bench_fault_hold0_write_lines_lost,1409
tdma_b,bench_fault_hold1_write_lines_lost,1405
tdma_b,bench_fault_hold2_write_lines_lost,1409
tdma_b,bench_first_touch_one_set_read_lines_per_cycle,1
tdma_b,bench_first_touch_one_set_write_lines_per_cycle,1
tdma_b,bench_first_touch_read_lines_per_cycle,0.9429
tdma_b,bench_first_touch_rows1_read_lines_per_cycle,0.5001
tdma_b,bench_first_touch_rows1_write_lines_per_cycle,0.5
tdma_b,bench_first_touch_rows2_read_lines_per_cycle,1
tdma_b,bench_first_touch_rows2_write_lines_per_cycle,1
tdma_b,bench_first_touch_write_lines_per_cycle,1
tdma_b,bench_passed_read_after_fault_cycles,473
tdma_b,bench_passed_read_after_kept_cycles,473
tdma_b,bench_passed_read_after_pending_cycles,473
tdma_b,bench_passed_read_control_cycles,474
tdma_b,bench_passed_write_after_kept_cycles,833
tdma_b,bench_passed_write_after_pending_cycles,832
tdma_b,bench_passed_write_control_cycles,833
tdma_b,bench_read_lines_per_cycle,1
tdma_b,bench_sustained_burst1_read_lines_per_cycle,0.5005
tdma_b,bench_sustained_burst1_write_lines_per_cycle,0.5
tdma_b,bench_sustained_burst2_read_lines_per_cycle,1
tdma_b,bench_sustained_burst2_write_lines_per_cycle,1
tdma_b,bench_sustained_burst3_read_lines_per_cycle,1
tdma_b,bench_sustained_burst3_write_lines_per_cycle,1
tdma_b,bench_sustained_burst8_read_lines_per_cycle,1
tdma_b,bench_sustained_burst8_write_lines_per_cycle,1
tdma_b,bench_tile512_read_lines_per_cycle,0.3087
tdma_b,bench_tile512_write_lines_per_cycle,0.3089
tdma_b,bench_warm_read_lines_per_cycle,0.8634
tdma_b,bench_warm_write_lines_per_cycle,0.8407
tdma_b,bench_write_lines_per_cycle,0.9903
tdma_b,bench_write_stall_cycles_per_fault,811
tdma_b,cell_area_um2,17985.3
tdma_b,core_area_um2,54110.8
tdma_b,die_area_um2,55142.7
tdma_b,excepted_endpoints,3974
tdma_b,exceptions,21
tdma_b,hold_slack_ns,0.011905
tdma_b,max_delays_ns,1
tdma_b,period_ns,1
tdma_b,power_mw,196.43
tdma_b,setup_slack_ns,0.025658
tdma_b,synth_cells,89358
tdma_b,timed_endpoints,135642
tdma_b,wire_length_um,1.16443e+06
