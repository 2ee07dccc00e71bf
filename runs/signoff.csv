name,figure,value
rcc_bank,bench_cycles,38073
rcc_bank,bench_hit_throughput_pct,100
rcc_bank,bench_mixed_one_line_throughput_pct,98.4
rcc_bank,bench_mixed_throughput_pct,98.4
rcc_bank,bench_mixed_two_line_throughput_pct,98.9
rcc_bank,bench_rsp_to_cpl_cycles,8
rcc_bank,cell_area_um2,4091.21
rcc_bank,core_area_um2,10096.9
rcc_bank,die_area_um2,10623.6
rcc_bank,excepted_endpoints,0
rcc_bank,exceptions,2
rcc_bank,hold_slack_ns,0.003344
rcc_bank,period_ns,1.25
rcc_bank,power_mw,29.0143
rcc_bank,setup_slack_ns,0.004837
rcc_bank,synth_cells,23836
rcc_bank,timed_endpoints,20386
rcc_bank,wire_length_um,224375
rcc_reqtab,bench_cycles,38073
rcc_reqtab,bench_hit_throughput_pct,100
rcc_reqtab,bench_mixed_one_line_throughput_pct,98.4
rcc_reqtab,bench_mixed_throughput_pct,98.4
rcc_reqtab,bench_mixed_two_line_throughput_pct,98.9
rcc_reqtab,bench_rsp_to_cpl_cycles,8
rcc_reqtab,cell_area_um2,2157.07
rcc_reqtab,core_area_um2,8649.09
rcc_reqtab,die_area_um2,9118.22
rcc_reqtab,excepted_endpoints,0
rcc_reqtab,exceptions,2
rcc_reqtab,hold_slack_ns,0.00629
rcc_reqtab,period_ns,1.25
rcc_reqtab,power_mw,55.8284
rcc_reqtab,setup_slack_ns,0.015752
rcc_reqtab,synth_cells,14312
rcc_reqtab,timed_endpoints,10274
rcc_reqtab,wire_length_um,173321
rcc_top,bench_cycles,38073
rcc_top,bench_hit_throughput_pct,100
rcc_top,bench_mixed_one_line_throughput_pct,98.4
rcc_top,bench_mixed_throughput_pct,98.4
rcc_top,bench_mixed_two_line_throughput_pct,98.9
rcc_top,bench_rsp_to_cpl_cycles,8
rcc_top,cell_area_um2,4040.95
rcc_top,core_area_um2,84606.6
rcc_top,die_area_um2,86080.3
rcc_top,excepted_endpoints,0
rcc_top,exceptions,2
rcc_top,hold_slack_ns,0.007034
rcc_top,period_ns,1.25
rcc_top,power_mw,186.493
rcc_top,setup_slack_ns,0.021474
rcc_top,synth_cells,16110
rcc_top,timed_endpoints,22040
rcc_top,wire_length_um,709371
