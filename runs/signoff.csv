name,figure,value
sfe_chip,bench_frame_cycles,23
sfe_chip,bench_response_cycles,27
sfe_chip,cell_area_um2,2.99109e+06
sfe_chip,core_area_um2,6.48862e+06
sfe_chip,die_area_um2,1.06501e+07
sfe_chip,excepted_endpoints,2356
sfe_chip,exceptions,15
sfe_chip,hold_slack_ns,0.050171
sfe_chip,max_delays_ns,8.333
sfe_chip,period_ns,8.333
sfe_chip,power_mw,85.6941
sfe_chip,setup_slack_ns,0.080468
sfe_chip,synth_cells,192365
sfe_chip,timed_endpoints,261374
sfe_chip,wire_length_um,1.25515e+07
