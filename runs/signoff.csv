name,figure,value
tdma,bench_ar_completion_to_valid_cycles,6
tdma,bench_aw_completion_to_valid_cycles,6
tdma,bench_burst1_read_lines_per_cycle,0.5242
tdma,bench_burst1_write_lines_per_cycle,0.5008
tdma,bench_burst2_read_lines_per_cycle,0.9653
tdma,bench_burst2_write_lines_per_cycle,1
tdma,bench_burst3_read_lines_per_cycle,0.9589
tdma,bench_burst3_write_lines_per_cycle,1
tdma,bench_cycles,344895
tdma,bench_fault_hold0_write_lines_lost,1409
tdma,bench_fault_hold1_write_lines_lost,1405
tdma,bench_fault_hold2_write_lines_lost,1409
tdma,bench_first_touch_one_set_read_lines_per_cycle,1
tdma,bench_first_touch_one_set_write_lines_per_cycle,1
tdma,bench_first_touch_read_lines_per_cycle,0.957
tdma,bench_first_touch_rows1_read_lines_per_cycle,0.5001
tdma,bench_first_touch_rows1_write_lines_per_cycle,0.5
tdma,bench_first_touch_rows2_read_lines_per_cycle,0.9987
tdma,bench_first_touch_rows2_write_lines_per_cycle,1
tdma,bench_first_touch_write_lines_per_cycle,1
tdma,bench_interleave_deadline2_burst3_read_lines_per_cycle,0.9957
tdma,bench_interleave_deadline2_burst3_read_round_trip_max,385
tdma,bench_interleave_deadline2_burst3_write_lines_per_cycle,1
tdma,bench_interleave_deadline_burst3_read_lines_per_cycle,0.9935
tdma,bench_interleave_deadline_burst3_read_round_trip_max,385
tdma,bench_interleave_deadline_burst3_write_lines_per_cycle,1
tdma,bench_interleaved_burst2_read_lines_per_cycle,0.9985
tdma,bench_interleaved_burst2_read_round_trip_max,400
tdma,bench_interleaved_burst2_write_lines_per_cycle,1
tdma,bench_interleaved_burst3_read_lines_per_cycle,0.9987
tdma,bench_interleaved_burst3_read_round_trip_max,400
tdma,bench_interleaved_burst3_write_lines_per_cycle,1
tdma,bench_ordered_burst2_read_lines_per_cycle,1
tdma,bench_ordered_burst2_write_lines_per_cycle,1
tdma,bench_ordered_burst3_read_lines_per_cycle,1
tdma,bench_ordered_burst3_write_lines_per_cycle,1
tdma,bench_ordered_burst8_read_lines_per_cycle,1
tdma,bench_ordered_burst8_write_lines_per_cycle,1
tdma,bench_passed_read_after_fault_cycles,473
tdma,bench_passed_read_after_kept_cycles,473
tdma,bench_passed_read_after_pending_cycles,473
tdma,bench_passed_read_control_cycles,473
tdma,bench_passed_write_after_kept_cycles,833
tdma,bench_passed_write_after_pending_cycles,832
tdma,bench_passed_write_control_cycles,833
tdma,bench_read_lines_per_cycle,0.9999
tdma,bench_ring_full_oldest_read_lines_outstanding_max,513
tdma,bench_ring_full_random_read_lines_outstanding_max,513
tdma,bench_sustained_burst1_read_lines_per_cycle,0.5005
tdma,bench_sustained_burst1_write_lines_per_cycle,0.5
tdma,bench_sustained_burst2_read_lines_per_cycle,0.9983
tdma,bench_sustained_burst2_write_lines_per_cycle,1
tdma,bench_sustained_burst3_read_lines_per_cycle,0.9988
tdma,bench_sustained_burst3_write_lines_per_cycle,1
tdma,bench_sustained_burst8_read_lines_per_cycle,1
tdma,bench_sustained_burst8_write_lines_per_cycle,1
tdma,bench_tile512_read_lines_per_cycle,0.3101
tdma,bench_tile512_write_lines_per_cycle,0.3101
tdma,bench_warm_read_lines_per_cycle,0.8663
tdma,bench_warm_write_lines_per_cycle,0.8407
tdma,bench_write_lines_per_cycle,0.9903
tdma,bench_write_stall_cycles_per_fault,811
tdma,cell_area_um2,19212.6
tdma,core_area_um2,60634.1
tdma,die_area_um2,60634.1
tdma,excepted_endpoints,3974
tdma,exceptions,21
tdma,hold_slack_ns,0.011572
tdma,max_delays_ns,1
tdma,period_ns,1
tdma,power_mw,198.234
tdma,setup_slack_ns,0.021266
tdma,synth_cells,100279
tdma,timed_endpoints,142776
tdma,wire_length_um,1.11303e+06
tdma_b,bench_ar_completion_to_valid_cycles,6
tdma_b,bench_aw_completion_to_valid_cycles,6
tdma_b,bench_burst1_read_lines_per_cycle,0.5242
tdma_b,bench_burst1_write_lines_per_cycle,0.5008
tdma_b,bench_burst2_read_lines_per_cycle,0.9653
tdma_b,bench_burst2_write_lines_per_cycle,1
tdma_b,bench_burst3_read_lines_per_cycle,0.9589
tdma_b,bench_burst3_write_lines_per_cycle,1
tdma_b,bench_cycles,344895
tdma_b,bench_fault_hold0_write_lines_lost,1409
tdma_b,bench_fault_hold1_write_lines_lost,1405
tdma_b,bench_fault_hold2_write_lines_lost,1409
tdma_b,bench_first_touch_one_set_read_lines_per_cycle,1
tdma_b,bench_first_touch_one_set_write_lines_per_cycle,1
tdma_b,bench_first_touch_read_lines_per_cycle,0.957
tdma_b,bench_first_touch_rows1_read_lines_per_cycle,0.5001
tdma_b,bench_first_touch_rows1_write_lines_per_cycle,0.5
tdma_b,bench_first_touch_rows2_read_lines_per_cycle,0.9987
tdma_b,bench_first_touch_rows2_write_lines_per_cycle,1
tdma_b,bench_first_touch_write_lines_per_cycle,1
tdma_b,bench_interleave_deadline2_burst3_read_lines_per_cycle,0.9957
tdma_b,bench_interleave_deadline2_burst3_read_round_trip_max,385
tdma_b,bench_interleave_deadline2_burst3_write_lines_per_cycle,1
tdma_b,bench_interleave_deadline_burst3_read_lines_per_cycle,0.9935
tdma_b,bench_interleave_deadline_burst3_read_round_trip_max,385
tdma_b,bench_interleave_deadline_burst3_write_lines_per_cycle,1
tdma_b,bench_interleaved_burst2_read_lines_per_cycle,0.9985
tdma_b,bench_interleaved_burst2_read_round_trip_max,400
tdma_b,bench_interleaved_burst2_write_lines_per_cycle,1
tdma_b,bench_interleaved_burst3_read_lines_per_cycle,0.9987
tdma_b,bench_interleaved_burst3_read_round_trip_max,400
tdma_b,bench_interleaved_burst3_write_lines_per_cycle,1
tdma_b,bench_ordered_burst2_read_lines_per_cycle,1
tdma_b,bench_ordered_burst2_write_lines_per_cycle,1
tdma_b,bench_ordered_burst3_read_lines_per_cycle,1
tdma_b,bench_ordered_burst3_write_lines_per_cycle,1
tdma_b,bench_ordered_burst8_read_lines_per_cycle,1
tdma_b,bench_ordered_burst8_write_lines_per_cycle,1
tdma_b,bench_passed_read_after_fault_cycles,473
tdma_b,bench_passed_read_after_kept_cycles,473
tdma_b,bench_passed_read_after_pending_cycles,473
tdma_b,bench_passed_read_control_cycles,473
tdma_b,bench_passed_write_after_kept_cycles,833
tdma_b,bench_passed_write_after_pending_cycles,832
tdma_b,bench_passed_write_control_cycles,833
tdma_b,bench_read_lines_per_cycle,0.9999
tdma_b,bench_ring_full_oldest_read_lines_outstanding_max,513
tdma_b,bench_ring_full_random_read_lines_outstanding_max,513
tdma_b,bench_sustained_burst1_read_lines_per_cycle,0.5005
tdma_b,bench_sustained_burst1_write_lines_per_cycle,0.5
tdma_b,bench_sustained_burst2_read_lines_per_cycle,0.9983
tdma_b,bench_sustained_burst2_write_lines_per_cycle,1
tdma_b,bench_sustained_burst3_read_lines_per_cycle,0.9988
tdma_b,bench_sustained_burst3_write_lines_per_cycle,1
tdma_b,bench_sustained_burst8_read_lines_per_cycle,1
tdma_b,bench_sustained_burst8_write_lines_per_cycle,1
tdma_b,bench_tile512_read_lines_per_cycle,0.3101
tdma_b,bench_tile512_write_lines_per_cycle,0.3101
tdma_b,bench_warm_read_lines_per_cycle,0.8663
tdma_b,bench_warm_write_lines_per_cycle,0.8407
tdma_b,bench_write_lines_per_cycle,0.9903
tdma_b,bench_write_stall_cycles_per_fault,811
tdma_b,cell_area_um2,19381.4
tdma_b,core_area_um2,56379.1
tdma_b,die_area_um2,57575.8
tdma_b,excepted_endpoints,3974
tdma_b,exceptions,21
tdma_b,hold_slack_ns,0.012266
tdma_b,max_delays_ns,1
tdma_b,period_ns,1
tdma_b,power_mw,198.718
tdma_b,setup_slack_ns,0.022771
tdma_b,synth_cells,100279
tdma_b,timed_endpoints,142776
tdma_b,wire_length_um,1.31977e+06
