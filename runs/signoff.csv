name,figure,value
swa,aspect_height,0.946216
swa,aspect_width,1.05684
swa,bench_cycles,50000
swa,bench_epoch_latency_max,29
swa,bench_output_msps,75.002
swa,bench_underflows,0
swa,cell_area_um2,542639
swa,core_area_um2,3.62277e+06
swa,die_area_um2,3.66844e+06
swa,excepted_endpoints,360
swa,exceptions,24
swa,hold_slack_ns,0.100478
swa,max_delays_ns,79.333
swa,period_ns,13.333
swa,power_mw,119.37
swa,setup_slack_ns,0.163473
swa,synth_cells,37652
swa,timed_endpoints,36880
swa,wire_length_um,2.26155e+06
