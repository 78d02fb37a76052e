name,figure,value
rlog_slice,bench_closes_lines_per_cycle,1.991
rlog_slice,bench_cycles,5675
rlog_slice,bench_ten_word_lines_per_cycle,1.9997
rlog_slice,bench_two_to_ten_lines_per_cycle,1.9997
rlog_slice,bench_window_end_ns,3450.1
rlog_slice,bench_window_start_ns,1450.3
rlog_slice,bench_write_lines_per_cycle,1.9991
rlog_slice,cell_area_um2,13520.1
rlog_slice,core_area_um2,35509.9
rlog_slice,die_area_um2,37282.8
rlog_slice,excepted_endpoints,0
rlog_slice,exceptions,2
rlog_slice,hold_slack_ns,0.006
rlog_slice,period_ns,0.909
rlog_slice,power_mw,61.5856
rlog_slice,setup_slack_ns,0.010443
rlog_slice,synth_cells,80779
rlog_slice,timed_endpoints,77520
rlog_slice,wire_length_um,878086
rlog_top,bench_cycles,5670
rlog_top,bench_window_end_ns,3456.5
rlog_top,bench_window_start_ns,1456.7
rlog_top,bench_write_lines_per_cycle,1.9991
rlog_top,cell_area_um2,8037.82
rlog_top,core_area_um2,194197
rlog_top,die_area_um2,198286
rlog_top,excepted_endpoints,348
rlog_top,exceptions,9
rlog_top,hold_slack_ns,0.006072
rlog_top,max_delays_ns,0.909
rlog_top,period_ns,0.909
rlog_top,power_mw,284.702
rlog_top,setup_slack_ns,0.004344
rlog_top,synth_cells,42739
rlog_top,timed_endpoints,56576
rlog_top,wire_length_um,814642
