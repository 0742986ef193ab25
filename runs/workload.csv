view,start,figure,value
rtl,,verdict,pass
rtl,,output_msps,75.002
rtl,,underflows,0
rtl,,epoch_latency_max,29
rtl,,cycles,50000
rtl,,checks,76239
rtl,,errors,0
synth,seed1,verdict,pass
synth,seed1,output_msps,75.002
synth,seed1,underflows,0
synth,seed1,epoch_latency_max,29
synth,seed1,cycles,50000
synth,seed1,checks,76239
synth,seed1,errors,0
synth,seed2,verdict,pass
synth,seed2,output_msps,75.002
synth,seed2,underflows,0
synth,seed2,epoch_latency_max,29
synth,seed2,cycles,50000
synth,seed2,checks,76239
synth,seed2,errors,0
synth,seed3,verdict,pass
synth,seed3,output_msps,75.002
synth,seed3,underflows,0
synth,seed3,epoch_latency_max,29
synth,seed3,cycles,50000
synth,seed3,checks,76239
synth,seed3,errors,0
synth,ones,verdict,pass
synth,ones,output_msps,75.002
synth,ones,underflows,0
synth,ones,epoch_latency_max,29
synth,ones,cycles,50000
synth,ones,checks,76239
synth,ones,errors,0
final,seed1,verdict,pass
final,seed1,output_msps,75.002
final,seed1,underflows,0
final,seed1,epoch_latency_max,29
final,seed1,cycles,50000
final,seed1,checks,76239
final,seed1,errors,0
final,seed2,verdict,pass
final,seed2,output_msps,75.002
final,seed2,underflows,0
final,seed2,epoch_latency_max,29
final,seed2,cycles,50000
final,seed2,checks,76239
final,seed2,errors,0
final,seed3,verdict,pass
final,seed3,output_msps,75.002
final,seed3,underflows,0
final,seed3,epoch_latency_max,29
final,seed3,cycles,50000
final,seed3,checks,76239
final,seed3,errors,0
final,ones,verdict,pass
final,ones,output_msps,75.002
final,ones,underflows,0
final,ones,epoch_latency_max,29
final,ones,cycles,50000
final,ones,checks,76239
final,ones,errors,0
final,activity,verdict,pass
final,activity,output_msps,75.002
final,activity,underflows,0
final,activity,epoch_latency_max,29
final,activity,cycles,50000
final,activity,checks,76239
final,activity,errors,0
power,,annotated_pct,100
power,,annotated_floor_pct,95
power,,pins,183621
power,,power_mw,119.37
power,,power_run,test=workload
power,,power_mode,func
power,,power_corner,tt_025C_1v80
power,,unannotated_pins,0
