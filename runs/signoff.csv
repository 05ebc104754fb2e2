name,figure,value
ot_bank,bench_blocked_latency_cycles,5
ot_bank,bench_cycles,12000
ot_bank,bench_snoop_latency_cycles,9
ot_bank,bench_throughput_pct,112
ot_bank,bench_wb_per_100_cycles,17
ot_bank,cell_area_um2,1452.18
ot_bank,core_area_um2,8636.73
ot_bank,die_area_um2,9076.22
ot_bank,excepted_endpoints,0
ot_bank,exceptions,2
ot_bank,hold_slack_ns,0.008143
ot_bank,period_ns,1.25
ot_bank,power_mw,16.3425
ot_bank,setup_slack_ns,0.004944
ot_bank,synth_cells,7906
ot_bank,timed_endpoints,8902
ot_bank,wire_length_um,79355.3
ot_order,bench_blocked_latency_cycles,5
ot_order,bench_cycles,12000
ot_order,bench_snoop_latency_cycles,9
ot_order,bench_throughput_pct,112
ot_order,bench_wb_per_100_cycles,17
ot_order,cell_area_um2,3296.61
ot_order,core_area_um2,6417.45
ot_order,die_area_um2,6768.18
ot_order,excepted_endpoints,0
ot_order,exceptions,2
ot_order,hold_slack_ns,0.005135
ot_order,period_ns,1.25
ot_order,power_mw,3.79047
ot_order,setup_slack_ns,0.006482
ot_order,synth_cells,20194
ot_order,timed_endpoints,17442
ot_order,wire_length_um,149072
ot_order-eco,bench_blocked_latency_cycles,5
ot_order-eco,bench_cycles,12000
ot_order-eco,bench_passed_snoops,11
ot_order-eco,bench_snoop_latency_cycles,9
ot_order-eco,bench_throughput_pct,112
ot_order-eco,bench_wb_per_100_cycles,17
ot_order-eco,cell_area_um2,3323.77
ot_order-eco,core_area_um2,6417.45
ot_order-eco,die_area_um2,6768.18
ot_order-eco,eco_cells,219
ot_order-eco,excepted_endpoints,0
ot_order-eco,exceptions,2
ot_order-eco,hold_slack_ns,0.003477
ot_order-eco,period_ns,1.25
ot_order-eco,power_mw,3.85015
ot_order-eco,setup_slack_ns,0.00595
ot_order-eco,synth_cells,20396
ot_order-eco,timed_endpoints,17442
ot_order-eco,wire_length_um,158139
ot_top,bench_blocked_latency_cycles,5
ot_top,bench_cycles,12000
ot_top,bench_snoop_latency_cycles,9
ot_top,bench_throughput_pct,112
ot_top,bench_wb_per_100_cycles,17
ot_top,cell_area_um2,2576.59
ot_top,core_area_um2,71850.2
ot_top,die_area_um2,73084.3
ot_top,excepted_endpoints,564
ot_top,exceptions,9
ot_top,hold_slack_ns,0.009905
ot_top,max_delays_ns,21.25
ot_top,period_ns,1.25
ot_top,power_mw,72.9878
ot_top,setup_slack_ns,0.013287
ot_top,synth_cells,8494
ot_top,timed_endpoints,13710
ot_top,wire_length_um,327427
ot_top-eco,bench_blocked_latency_cycles,5
ot_top-eco,bench_cycles,12000
ot_top-eco,bench_passed_snoops,11
ot_top-eco,bench_snoop_latency_cycles,9
ot_top-eco,bench_throughput_pct,112
ot_top-eco,bench_wb_per_100_cycles,17
ot_top-eco,cell_area_um2,2576.59
ot_top-eco,core_area_um2,71850.2
ot_top-eco,die_area_um2,73084.3
ot_top-eco,excepted_endpoints,564
ot_top-eco,exceptions,9
ot_top-eco,hold_slack_ns,0.009796
ot_top-eco,max_delays_ns,21.25
ot_top-eco,period_ns,1.25
ot_top-eco,power_mw,73.0475
ot_top-eco,setup_slack_ns,0.013287
ot_top-eco,synth_cells,8494
ot_top-eco,timed_endpoints,13710
ot_top-eco,wire_length_um,327427
