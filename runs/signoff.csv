name,figure,value
ppe-base,bench_mpps,595.4
ppe-base,cell_area_um2,16998.4
ppe-base,core_area_um2,193649
ppe-base,die_area_um2,195608
ppe-base,excepted_endpoints,2548
ppe-base,exceptions,13
ppe-base,hold_slack_ns,0.007443
ppe-base,max_delays_ns,0.84
ppe-base,period_ns,0.84
ppe-base,power_mw,576.448
ppe-base,setup_slack_ns,0.032849
ppe-base,synth_cells,56283
ppe-base,timed_endpoints,105392
ppe-base,wire_length_um,1.62096e+06
ppe-final,bench_mpps,595.4
ppe-final,cell_area_um2,16819.2
ppe-final,core_area_um2,193649
ppe-final,die_area_um2,195608
ppe-final,excepted_endpoints,2548
ppe-final,exceptions,13
ppe-final,hold_slack_ns,0.009168
ppe-final,max_delays_ns,0.84
ppe-final,period_ns,0.84
ppe-final,power_mw,576.121
ppe-final,setup_slack_ns,0.044257
ppe-final,synth_cells,56593
ppe-final,timed_endpoints,105392
ppe-final,wire_length_um,1.61668e+06
ppe_tile-base,bench_mpps,595.4
ppe_tile-base,cell_area_um2,4936.09
ppe_tile-base,core_area_um2,17985.1
ppe_tile-base,die_area_um2,18571.9
ppe_tile-base,excepted_endpoints,0
ppe_tile-base,exceptions,2
ppe_tile-base,hold_slack_ns,0.005219
ppe_tile-base,period_ns,0.84
ppe_tile-base,power_mw,104.156
ppe_tile-base,setup_slack_ns,0.058639
ppe_tile-base,synth_cells,23033
ppe_tile-base,timed_endpoints,33412
ppe_tile-base,wire_length_um,367075
ppe_tile-final,bench_mpps,595.4
ppe_tile-final,cell_area_um2,5024.78
ppe_tile-final,core_area_um2,17985.1
ppe_tile-final,die_area_um2,18571.9
ppe_tile-final,excepted_endpoints,0
ppe_tile-final,exceptions,2
ppe_tile-final,hold_slack_ns,0.003836
ppe_tile-final,period_ns,0.84
ppe_tile-final,power_mw,104.165
ppe_tile-final,setup_slack_ns,0.04345
ppe_tile-final,synth_cells,24294
ppe_tile-final,timed_endpoints,33944
ppe_tile-final,wire_length_um,384688
