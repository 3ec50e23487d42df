name,figure,value
mxu_pair,cell_area_um2,264.044
mxu_pair,core_area_um2,75126.4
mxu_pair,die_area_um2,76321.8
mxu_pair,excepted_endpoints,0
mxu_pair,exceptions,5
mxu_pair,hold_slack_ns,0.011645
mxu_pair,period_ns,0.938
mxu_pair,power_mw,127.78
mxu_pair,setup_slack_ns,0.109431
mxu_pair,synth_cells,0
mxu_pair,timed_endpoints,9812
mxu_pair,wire_length_um,32925.7
mxu_pair_1200,cell_area_um2,264.044
mxu_pair_1200,core_area_um2,75126.4
mxu_pair_1200,die_area_um2,76321.8
mxu_pair_1200,excepted_endpoints,0
mxu_pair_1200,exceptions,5
mxu_pair_1200,hold_slack_ns,0.011645
mxu_pair_1200,period_ns,0.833
mxu_pair_1200,power_mw,139.1
mxu_pair_1200,setup_slack_ns,0.004431
mxu_pair_1200,synth_cells,0
mxu_pair_1200,timed_endpoints,9812
mxu_pair_1200,wire_length_um,32925.7
mxu_pair_compact_1200,cell_area_um2,264.044
mxu_pair_compact_1200,core_area_um2,59136.5
mxu_pair_compact_1200,die_area_um2,60197.4
mxu_pair_compact_1200,excepted_endpoints,0
mxu_pair_compact_1200,exceptions,5
mxu_pair_compact_1200,hold_slack_ns,0.012197
mxu_pair_compact_1200,period_ns,0.833
mxu_pair_compact_1200,power_mw,139.629
mxu_pair_compact_1200,setup_slack_ns,0.002444
mxu_pair_compact_1200,synth_cells,0
mxu_pair_compact_1200,timed_endpoints,9812
mxu_pair_compact_1200,wire_length_um,32878.4
mxu_pair_long,cell_area_um2,264.744
mxu_pair_long,core_area_um2,112839
mxu_pair_long,die_area_um2,114303
mxu_pair_long,excepted_endpoints,0
mxu_pair_long,exceptions,5
mxu_pair_long,hold_slack_ns,0.000507
mxu_pair_long,period_ns,0.938
mxu_pair_long,power_mw,128.385
mxu_pair_long,setup_slack_ns,0.038299
mxu_pair_long,synth_cells,0
mxu_pair_long,timed_endpoints,9832
mxu_pair_long,wire_length_um,33112.2
oise_mxu,bench_quant_latency_cycles,23
oise_mxu,bench_token_cycles,64
oise_mxu,cell_area_um2,7685.76
oise_mxu,core_area_um2,32702.1
oise_mxu,die_area_um2,33510.2
oise_mxu,excepted_endpoints,0
oise_mxu,exceptions,2
oise_mxu,hold_slack_ns,0.003413
oise_mxu,logic_power_mw,34.6655
oise_mxu,macro_power_estimate_mw,28.0475
oise_mxu,period_ns,0.938
oise_mxu,power_mw,62.713
oise_mxu,setup_slack_ns,0.136145
oise_mxu,synth_cells,43933
oise_mxu,timed_endpoints,39042
oise_mxu,wire_length_um,612863
oise_mxu_1200,bench_quant_latency_cycles,23
oise_mxu_1200,bench_token_cycles,64
oise_mxu_1200,cell_area_um2,7685.76
oise_mxu_1200,core_area_um2,32702.1
oise_mxu_1200,die_area_um2,33510.2
oise_mxu_1200,excepted_endpoints,0
oise_mxu_1200,exceptions,2
oise_mxu_1200,hold_slack_ns,0.003413
oise_mxu_1200,logic_power_mw,38.976
oise_mxu_1200,macro_power_estimate_mw,29.2502
oise_mxu_1200,period_ns,0.833
oise_mxu_1200,power_mw,68.2262
oise_mxu_1200,setup_slack_ns,0.031145
oise_mxu_1200,synth_cells,43933
oise_mxu_1200,timed_endpoints,39042
oise_mxu_1200,wire_length_um,612863
oise_mxu_compact_1200,bench_quant_latency_cycles,23
oise_mxu_compact_1200,bench_token_cycles,64
oise_mxu_compact_1200,cell_area_um2,7688.84
oise_mxu_compact_1200,core_area_um2,25274.5
oise_mxu_compact_1200,die_area_um2,25985.5
oise_mxu_compact_1200,excepted_endpoints,0
oise_mxu_compact_1200,exceptions,2
oise_mxu_compact_1200,hold_slack_ns,0.006465
oise_mxu_compact_1200,logic_power_mw,39.3617
oise_mxu_compact_1200,macro_power_estimate_mw,29.3413
oise_mxu_compact_1200,period_ns,0.833
oise_mxu_compact_1200,power_mw,68.7031
oise_mxu_compact_1200,setup_slack_ns,0.026839
oise_mxu_compact_1200,synth_cells,43933
oise_mxu_compact_1200,timed_endpoints,39042
oise_mxu_compact_1200,wire_length_um,587760
oise_mxu_eco,bench_quant_latency_cycles,23
oise_mxu_eco,bench_token_cycles,64
oise_mxu_eco,cell_area_um2,7054.34
oise_mxu_eco,core_area_um2,32702.1
oise_mxu_eco,die_area_um2,33510.2
oise_mxu_eco,excepted_endpoints,0
oise_mxu_eco,exceptions,2
oise_mxu_eco,hold_slack_ns,0.004803
oise_mxu_eco,period_ns,0.938
oise_mxu_eco,power_mw,71.2793
oise_mxu_eco,setup_slack_ns,0.031055
oise_mxu_eco,synth_cells,39215
oise_mxu_eco,timed_endpoints,35652
oise_mxu_eco,wire_length_um,621531
oise_mxu_long,bench_long_token_cycles,256
oise_mxu_long,bench_quant_latency_cycles,23
oise_mxu_long,bench_token_cycles,64
oise_mxu_long,cell_area_um2,7648.26
oise_mxu_long,core_area_um2,50423.9
oise_mxu_long,die_area_um2,51426.1
oise_mxu_long,excepted_endpoints,0
oise_mxu_long,exceptions,2
oise_mxu_long,hold_slack_ns,0.004506
oise_mxu_long,logic_power_mw,35.1187
oise_mxu_long,macro_power_estimate_mw,28.0297
oise_mxu_long,period_ns,0.938
oise_mxu_long,power_mw,63.1483
oise_mxu_long,setup_slack_ns,0.041499
oise_mxu_long,synth_cells,43399
oise_mxu_long,timed_endpoints,39246
oise_mxu_long,wire_length_um,693232
