name,figure,value
are_top,bench_cycles,33221
are_top,bench_lanes,8
are_top,bench_result_cycles,32739
are_top,bench_result_rows,4096
are_top,cell_area_um2,8373.51
are_top,core_area_um2,59880.1
are_top,die_area_um2,62497.5
are_top,excepted_endpoints,540
are_top,exceptions,14
are_top,hold_slack_ns,0.00699
are_top,max_delays_ns,1
are_top,period_ns,1.1765
are_top,power_mw,52.27
are_top,setup_slack_ns,0.054947
are_top,synth_cells,36441
are_top,throughput_excess_cycles,-232
are_top,timed_endpoints,48620
are_top,wire_length_um,726130
are_top-base2,bench_cycles,33221
are_top-base2,bench_lanes,8
are_top-base2,bench_result_cycles,32739
are_top-base2,bench_result_rows,4096
are_top-base2,cell_area_um2,8488.64
are_top-base2,core_area_um2,59880.1
are_top-base2,die_area_um2,62497.5
are_top-base2,excepted_endpoints,548
are_top-base2,exceptions,14
are_top-base2,hold_slack_ns,0.006072
are_top-base2,max_delays_ns,1
are_top-base2,period_ns,1.1765
are_top-base2,power_mw,52.5436
are_top-base2,setup_slack_ns,0.051976
are_top-base2,synth_cells,37015
are_top-base2,throughput_excess_cycles,-232
are_top-base2,timed_endpoints,48676
are_top-base2,wire_length_um,730163
are_top-eco1,bench_cycles,33221
are_top-eco1,bench_lanes,8
are_top-eco1,bench_result_cycles,32739
are_top-eco1,bench_result_rows,4096
are_top-eco1,cell_area_um2,8377.07
are_top-eco1,core_area_um2,59880.1
are_top-eco1,die_area_um2,62497.5
are_top-eco1,excepted_endpoints,540
are_top-eco1,exceptions,14
are_top-eco1,hold_slack_ns,0.007503
are_top-eco1,max_delays_ns,1
are_top-eco1,period_ns,1.1765
are_top-eco1,power_mw,52.269
are_top-eco1,setup_slack_ns,0.054902
are_top-eco1,synth_cells,36826
are_top-eco1,throughput_excess_cycles,-232
are_top-eco1,timed_endpoints,48620
are_top-eco1,wire_length_um,726442
are_top_1ghz,bench_cycles,33203
are_top_1ghz,bench_lanes,8
are_top_1ghz,bench_result_cycles,32739
are_top_1ghz,bench_result_rows,4096
are_top_1ghz,cell_area_um2,8996.69
are_top_1ghz,core_area_um2,59880.1
are_top_1ghz,die_area_um2,62497.5
are_top_1ghz,excepted_endpoints,548
are_top_1ghz,exceptions,14
are_top_1ghz,hold_slack_ns,0.007443
are_top_1ghz,max_delays_ns,1
are_top_1ghz,period_ns,1
are_top_1ghz,power_mw,63.0419
are_top_1ghz,setup_slack_ns,0.002629
are_top_1ghz,synth_cells,37010
are_top_1ghz,throughput_excess_cycles,-232
are_top_1ghz,timed_endpoints,48644
are_top_1ghz,wire_length_um,737779
are_top_1ghz-eco2,bench_cycles,33203
are_top_1ghz-eco2,bench_lanes,8
are_top_1ghz-eco2,bench_result_cycles,32739
are_top_1ghz-eco2,bench_result_rows,4096
are_top_1ghz-eco2,cell_area_um2,8907.74
are_top_1ghz-eco2,core_area_um2,59880.1
are_top_1ghz-eco2,die_area_um2,62497.5
are_top_1ghz-eco2,excepted_endpoints,540
are_top_1ghz-eco2,exceptions,14
are_top_1ghz-eco2,hold_slack_ns,0.007872
are_top_1ghz-eco2,max_delays_ns,1
are_top_1ghz-eco2,period_ns,1
are_top_1ghz-eco2,power_mw,62.6158
are_top_1ghz-eco2,setup_slack_ns,0.016864
are_top_1ghz-eco2,synth_cells,36495
are_top_1ghz-eco2,throughput_excess_cycles,-232
are_top_1ghz-eco2,timed_endpoints,48608
are_top_1ghz-eco2,wire_length_um,739999
are_top_narrow,bench_cycles,33221
are_top_narrow,bench_lanes,8
are_top_narrow,bench_result_cycles,32739
are_top_narrow,bench_result_rows,4096
are_top_narrow,cell_area_um2,8646.99
are_top_narrow,core_area_um2,53751.8
are_top_narrow,die_area_um2,56236.7
are_top_narrow,excepted_endpoints,548
are_top_narrow,exceptions,14
are_top_narrow,hold_slack_ns,0.005915
are_top_narrow,max_delays_ns,1
are_top_narrow,period_ns,1.1765
are_top_narrow,power_mw,52.8837
are_top_narrow,setup_slack_ns,0.053212
are_top_narrow,synth_cells,37015
are_top_narrow,throughput_excess_cycles,-232
are_top_narrow,timed_endpoints,48702
are_top_narrow,wire_length_um,725155
are_top_sram128,bench_cycles,33221
are_top_sram128,bench_lanes,8
are_top_sram128,bench_result_cycles,32739
are_top_sram128,bench_result_rows,4096
are_top_sram128,cell_area_um2,8710.06
are_top_sram128,core_area_um2,59880.1
are_top_sram128,die_area_um2,62497.5
are_top_sram128,excepted_endpoints,548
are_top_sram128,exceptions,14
are_top_sram128,hold_slack_ns,0.006637
are_top_sram128,max_delays_ns,1
are_top_sram128,period_ns,1.1765
are_top_sram128,power_mw,53.6937
are_top_sram128,setup_slack_ns,0.056853
are_top_sram128,synth_cells,36788
are_top_sram128,throughput_excess_cycles,-232
are_top_sram128,timed_endpoints,48892
are_top_sram128,wire_length_um,748729
