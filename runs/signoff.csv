name,figure,value
niltava_me,bench_cu_cycles,1993
niltava_me,bench_cu_interval,1678
niltava_me,bench_cu_latency,7275
niltava_me,bench_sad_columns,12
niltava_me,cell_area_um2,20436.1
niltava_me,core_area_um2,44062.4
niltava_me,cu_cycle_margin,189.667
niltava_me,die_area_um2,45907.9
niltava_me,excepted_endpoints,120
niltava_me,exceptions,9
niltava_me,hold_slack_ns,0.009491
niltava_me,max_delays_ns,14.889
niltava_me,period_ns,0.889
niltava_me,power_mw,71.1999
niltava_me,setup_slack_ns,0.01774
niltava_me,synth_cells,111398
niltava_me,timed_endpoints,98116
niltava_me,wire_length_um,752611
niltava_me_compact,bench_cu_cycles,1993
niltava_me_compact,bench_cu_interval,1678
niltava_me_compact,bench_cu_latency,7275
niltava_me_compact,bench_sad_columns,12
niltava_me_compact,cell_area_um2,20255.9
niltava_me_compact,core_area_um2,35855.2
niltava_me_compact,cu_cycle_margin,189.667
niltava_me_compact,die_area_um2,37522.4
niltava_me_compact,excepted_endpoints,120
niltava_me_compact,exceptions,9
niltava_me_compact,hold_slack_ns,0.007348
niltava_me_compact,max_delays_ns,14.889
niltava_me_compact,period_ns,0.889
niltava_me_compact,power_mw,70.4643
niltava_me_compact,setup_slack_ns,0.02053
niltava_me_compact,synth_cells,111398
niltava_me_compact,timed_endpoints,98116
niltava_me_compact,wire_length_um,710912
niltava_me_compact_recovered,bench_cu_cycles,1993
niltava_me_compact_recovered,bench_cu_interval,1678
niltava_me_compact_recovered,bench_cu_latency,7275
niltava_me_compact_recovered,bench_sad_columns,12
niltava_me_compact_recovered,cell_area_um2,20255.9
niltava_me_compact_recovered,core_area_um2,35855.2
niltava_me_compact_recovered,cu_cycle_margin,189.667
niltava_me_compact_recovered,die_area_um2,37522.4
niltava_me_compact_recovered,excepted_endpoints,120
niltava_me_compact_recovered,exceptions,9
niltava_me_compact_recovered,hold_slack_ns,0.009996
niltava_me_compact_recovered,max_delays_ns,14.889
niltava_me_compact_recovered,period_ns,0.889
niltava_me_compact_recovered,power_mw,70.5544
niltava_me_compact_recovered,setup_slack_ns,0.002318
niltava_me_compact_recovered,synth_cells,111398
niltava_me_compact_recovered,timed_endpoints,97918
niltava_me_compact_recovered,wire_length_um,710912
niltava_me_fast,bench_cu_cycles,1993
niltava_me_fast,bench_cu_interval,1678
niltava_me_fast,bench_cu_latency,7275
niltava_me_fast,bench_sad_columns,12
niltava_me_fast,cell_area_um2,20496.2
niltava_me_fast,core_area_um2,44062.4
niltava_me_fast,cu_cycle_margin,189.667
niltava_me_fast,die_area_um2,45907.9
niltava_me_fast,excepted_endpoints,120
niltava_me_fast,exceptions,9
niltava_me_fast,hold_slack_ns,0.00848
niltava_me_fast,max_delays_ns,14.833
niltava_me_fast,period_ns,0.833
niltava_me_fast,power_mw,75.304
niltava_me_fast,setup_slack_ns,0.020713
niltava_me_fast,synth_cells,113321
niltava_me_fast,timed_endpoints,98116
niltava_me_fast,wire_length_um,764684
niltava_me_fast_recovered,bench_cu_cycles,1993
niltava_me_fast_recovered,bench_cu_interval,1678
niltava_me_fast_recovered,bench_cu_latency,7275
niltava_me_fast_recovered,bench_sad_columns,12
niltava_me_fast_recovered,cell_area_um2,20496.2
niltava_me_fast_recovered,core_area_um2,44062.4
niltava_me_fast_recovered,cu_cycle_margin,189.667
niltava_me_fast_recovered,die_area_um2,45907.9
niltava_me_fast_recovered,excepted_endpoints,120
niltava_me_fast_recovered,exceptions,9
niltava_me_fast_recovered,hold_slack_ns,0.008873
niltava_me_fast_recovered,max_delays_ns,14.833
niltava_me_fast_recovered,period_ns,0.833
niltava_me_fast_recovered,power_mw,74.5813
niltava_me_fast_recovered,setup_slack_ns,0.003892
niltava_me_fast_recovered,synth_cells,113321
niltava_me_fast_recovered,timed_endpoints,97918
niltava_me_fast_recovered,wire_length_um,764684
niltava_me_recovered,bench_cu_cycles,1993
niltava_me_recovered,bench_cu_interval,1678
niltava_me_recovered,bench_cu_latency,7275
niltava_me_recovered,bench_sad_columns,12
niltava_me_recovered,cell_area_um2,20436.1
niltava_me_recovered,core_area_um2,44062.4
niltava_me_recovered,cu_cycle_margin,189.667
niltava_me_recovered,die_area_um2,45907.9
niltava_me_recovered,excepted_endpoints,120
niltava_me_recovered,exceptions,9
niltava_me_recovered,hold_slack_ns,0.009982
niltava_me_recovered,max_delays_ns,14.889
niltava_me_recovered,period_ns,0.889
niltava_me_recovered,power_mw,70.8817
niltava_me_recovered,setup_slack_ns,0.002379
niltava_me_recovered,synth_cells,111398
niltava_me_recovered,timed_endpoints,97918
niltava_me_recovered,wire_length_um,752611
