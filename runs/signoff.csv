name,figure,value
swa,bench_cycles,50000
swa,bench_epoch_latency_max,29
swa,bench_output_msps,75.002
swa,bench_underflows,0
swa,cell_area_um2,560239
swa,core_area_um2,3.90158e+06
swa,die_area_um2,3.94749e+06
swa,excepted_endpoints,356
swa,exceptions,24
swa,hold_slack_ns,0.069545
swa,max_delays_ns,79.333
swa,period_ns,13.333
swa,power_mw,130.947
swa,setup_slack_ns,0.058333
swa,synth_cells,40583
swa,timed_endpoints,36244
swa,wire_length_um,2.38274e+06
