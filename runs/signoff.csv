name,figure,value
swa,aspect_height,0.946216
swa,aspect_width,1.05684
swa,bench_cycles,50000
swa,bench_epoch_latency_max,29
swa,bench_output_msps,75.002
swa,bench_underflows,0
swa,cell_area_um2,545638
swa,core_area_um2,3.62277e+06
swa,die_area_um2,3.66844e+06
swa,excepted_endpoints,356
swa,exceptions,24
swa,hold_slack_ns,0.08157
swa,max_delays_ns,79.333
swa,period_ns,13.333
swa,power_mw,119.56
swa,setup_slack_ns,0.042866
swa,synth_cells,37869
swa,timed_endpoints,36934
swa,wire_length_um,2.26381e+06
