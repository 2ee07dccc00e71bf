name,figure,value
rcc_bank,bench_cycles,38021
rcc_bank,bench_hit_throughput_pct,100
rcc_bank,bench_mixed_one_line_throughput_pct,98.4
rcc_bank,bench_mixed_throughput_pct,98.4
rcc_bank,bench_mixed_two_line_throughput_pct,98.9
rcc_bank,bench_rsp_to_cpl_cycles,8
rcc_bank,cell_area_um2,4230.05
rcc_bank,core_area_um2,8795.94
rcc_bank,die_area_um2,9283.14
rcc_bank,excepted_endpoints,0
rcc_bank,exceptions,2
rcc_bank,hold_slack_ns,0.003241
rcc_bank,period_ns,1.25
rcc_bank,power_mw,29.2461
rcc_bank,setup_slack_ns,0.00367
rcc_bank,synth_cells,25082
rcc_bank,timed_endpoints,20386
rcc_bank,wire_length_um,217613
rcc_reqtab,bench_cycles,38021
rcc_reqtab,bench_hit_throughput_pct,100
rcc_reqtab,bench_mixed_one_line_throughput_pct,98.4
rcc_reqtab,bench_mixed_throughput_pct,98.4
rcc_reqtab,bench_mixed_two_line_throughput_pct,98.9
rcc_reqtab,bench_rsp_to_cpl_cycles,8
rcc_reqtab,cell_area_um2,2165.14
rcc_reqtab,core_area_um2,8326.11
rcc_reqtab,die_area_um2,8783.11
rcc_reqtab,excepted_endpoints,0
rcc_reqtab,exceptions,2
rcc_reqtab,hold_slack_ns,0.004412
rcc_reqtab,period_ns,1.25
rcc_reqtab,power_mw,55.8663
rcc_reqtab,setup_slack_ns,0.015901
rcc_reqtab,synth_cells,14612
rcc_reqtab,timed_endpoints,10386
rcc_reqtab,wire_length_um,171095
rcc_top,bench_cycles,38021
rcc_top,bench_hit_throughput_pct,100
rcc_top,bench_mixed_one_line_throughput_pct,98.4
rcc_top,bench_mixed_throughput_pct,98.4
rcc_top,bench_mixed_two_line_throughput_pct,98.9
rcc_top,bench_rsp_to_cpl_cycles,8
rcc_top,cell_area_um2,4035.63
rcc_top,core_area_um2,76855
rcc_top,die_area_um2,78249.4
rcc_top,excepted_endpoints,0
rcc_top,exceptions,2
rcc_top,hold_slack_ns,0.00821
rcc_top,period_ns,1.25
rcc_top,power_mw,187.361
rcc_top,setup_slack_ns,0.01818
rcc_top,synth_cells,15890
rcc_top,timed_endpoints,22084
rcc_top,wire_length_um,665794
rcc_top-eco,bench_cycles,37857
rcc_top-eco,bench_hit_throughput_pct,100
rcc_top-eco,bench_mixed_one_line_throughput_pct,98.4
rcc_top-eco,bench_mixed_throughput_pct,98.4
rcc_top-eco,bench_mixed_two_line_throughput_pct,98.9
rcc_top-eco,bench_rsp_to_cpl_cycles,8
rcc_top-eco,cell_area_um2,4148.2
rcc_top-eco,core_area_um2,75862.2
rcc_top-eco,die_area_um2,77243.1
rcc_top-eco,excepted_endpoints,0
rcc_top-eco,exceptions,2
rcc_top-eco,hold_slack_ns,0.002947
rcc_top-eco,period_ns,1.25
rcc_top-eco,power_mw,186.426
rcc_top-eco,setup_slack_ns,0.018266
rcc_top-eco,synth_cells,15890
rcc_top-eco,timed_endpoints,22084
rcc_top-eco,wire_length_um,672705
