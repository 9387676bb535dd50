name,figure,value
conv_part,bench_group_cycles,33
conv_part,bench_group_cycles_cin16,19.7
conv_part,cell_area_um2,11743
conv_part,core_area_um2,24693
conv_part,die_area_um2,24693
conv_part,excepted_endpoints,0
conv_part,exceptions,2
conv_part,hold_slack_ns,0.012468
conv_part,period_ns,0.909
conv_part,power_mw,69.2402
conv_part,setup_slack_ns,0.01098
conv_part,synth_cells,66211
conv_part,timed_endpoints,61444
conv_part,wire_length_um,383478
