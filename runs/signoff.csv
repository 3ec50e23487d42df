name,figure,value
oise_mxu,bench_quant_latency_cycles,23
oise_mxu,bench_token_cycles,64
oise_mxu,cell_area_um2,7369.61
oise_mxu,core_area_um2,32702.1
oise_mxu,die_area_um2,33510.2
oise_mxu,excepted_endpoints,0
oise_mxu,exceptions,2
oise_mxu,hold_slack_ns,0.007256
oise_mxu,period_ns,0.938
oise_mxu,power_mw,72.4501
oise_mxu,setup_slack_ns,0.040255
oise_mxu,synth_cells,39834
oise_mxu,timed_endpoints,35498
oise_mxu,wire_length_um,622407
