name,figure,value
rcc_bank,bench_cycles,38073
rcc_bank,bench_hit_throughput_pct,100
rcc_bank,bench_mixed_one_line_throughput_pct,98.4
rcc_bank,bench_mixed_throughput_pct,98.4
rcc_bank,bench_mixed_two_line_throughput_pct,98.9
rcc_bank,bench_rsp_to_cpl_cycles,8
rcc_bank,cell_area_um2,4234.63
rcc_bank,core_area_um2,10166.6
rcc_bank,die_area_um2,10696
rcc_bank,excepted_endpoints,0
rcc_bank,exceptions,2
rcc_bank,hold_slack_ns,0.003233
rcc_bank,period_ns,1.25
rcc_bank,power_mw,29.0648
rcc_bank,setup_slack_ns,-0.017001
rcc_bank,synth_cells,24008
rcc_bank,timed_endpoints,20386
rcc_bank,wire_length_um,229082
rcc_reqtab,bench_cycles,38073
rcc_reqtab,bench_hit_throughput_pct,100
rcc_reqtab,bench_mixed_one_line_throughput_pct,98.4
rcc_reqtab,bench_mixed_throughput_pct,98.4
rcc_reqtab,bench_mixed_two_line_throughput_pct,98.9
rcc_reqtab,bench_rsp_to_cpl_cycles,8
rcc_reqtab,cell_area_um2,2142.56
rcc_reqtab,core_area_um2,8649.09
rcc_reqtab,die_area_um2,9118.22
rcc_reqtab,excepted_endpoints,0
rcc_reqtab,exceptions,2
rcc_reqtab,hold_slack_ns,-0.000762
rcc_reqtab,period_ns,1.25
rcc_reqtab,power_mw,55.8108
rcc_reqtab,setup_slack_ns,0.002093
rcc_reqtab,synth_cells,14312
rcc_reqtab,timed_endpoints,10274
rcc_reqtab,wire_length_um,172773
