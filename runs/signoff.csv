name,figure,value
mxu_pair,cell_area_um2,264.175
mxu_pair,core_area_um2,75126.4
mxu_pair,die_area_um2,76321.8
mxu_pair,excepted_endpoints,0
mxu_pair,exceptions,5
mxu_pair,hold_slack_ns,0.015011
mxu_pair,period_ns,0.938
mxu_pair,power_mw,144.98
mxu_pair,setup_slack_ns,0.018534
mxu_pair,synth_cells,0
mxu_pair,timed_endpoints,9808
mxu_pair,wire_length_um,32927.2
oise_mxu,bench_quant_latency_cycles,23
oise_mxu,bench_token_cycles,64
oise_mxu,cell_area_um2,7027.94
oise_mxu,core_area_um2,32702.1
oise_mxu,die_area_um2,33510.2
oise_mxu,excepted_endpoints,0
oise_mxu,exceptions,2
oise_mxu,hold_slack_ns,0.006395
oise_mxu,period_ns,0.938
oise_mxu,power_mw,71.4313
oise_mxu,setup_slack_ns,0.035388
oise_mxu,synth_cells,39107
oise_mxu,timed_endpoints,35568
oise_mxu,wire_length_um,626376
