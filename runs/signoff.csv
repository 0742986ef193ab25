name,figure,value
status_bits,aspect_height,0.946216
status_bits,aspect_width,1.05684
status_bits,bench_cycles,50000
status_bits,bench_epoch_latency_max,29
status_bits,bench_output_msps,75.002
status_bits,bench_underflows,0
status_bits,cell_area_um2,546806
status_bits,core_area_um2,3.62277e+06
status_bits,die_area_um2,3.66844e+06
status_bits,excepted_endpoints,356
status_bits,exceptions,24
status_bits,hold_slack_ns,0.060835
status_bits,max_delays_ns,79.333
status_bits,period_ns,13.333
status_bits,power_mw,119.852
status_bits,setup_slack_ns,0.15997
status_bits,synth_cells,37900
status_bits,timed_endpoints,36968
status_bits,wire_length_um,2.26005e+06
swa,aspect_height,0.946216
swa,aspect_width,1.05684
swa,bench_cycles,50000
swa,bench_epoch_latency_max,29
swa,bench_output_msps,75.002
swa,bench_underflows,0
swa,cell_area_um2,546806
swa,core_area_um2,3.62277e+06
swa,die_area_um2,3.66844e+06
swa,excepted_endpoints,356
swa,exceptions,24
swa,hold_slack_ns,0.061135
swa,max_delays_ns,79.333
swa,period_ns,13.333
swa,power_mw,119.831
swa,setup_slack_ns,0.15997
swa,synth_cells,37265
swa,timed_endpoints,36964
swa,wire_length_um,2.25404e+06
