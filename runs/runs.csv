run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
place_01_grid,pdn,,,,,,
place_02_first,place,0.852,0.000,-0.584,4211,0,513181
place_03_density,place,1.092,0.000,-0.583,1028,0,510381
place_04_blockages,place,0.972,0.000,-0.583,1444,0,510706
place_05_sync_ends,place,0.746,0.000,-0.586,1260,0,510601
route_01_first,eco,0.369,0.000,0.145,0,0,
route_02_port_leaf,eco,0.012,0.000,-0.191,1,0,560900
signoff_01,final,-0.022,-0.092,-0.043,,15,
signoff_02,final,-0.129,-2.667,0.000,,13,560900
route_03_branches,eco,0.002,0.000,0.009,0,,
route_03_output_buffers,eco,-0.155,-3.863,0.062,0,,
route_03_cell_view,antenna,0.083,0.000,0.008,0,0,562912
route_03_lead_021,antenna,-0.024,-0.099,0.044,0,,
signoff_03_0e55162,final,0.073,0.000,0.065,0,0,562104
signoff_03_0eefa67,final,-0.056,-0.553,,0,,
route_03_tree_kept,antenna,-0.008,-0.009,0.047,0,,
signoff_04_813c0eb,final,0.058,0.000,0.070,0,0,560239
route_03_north_rows,antenna,-0.012,-0.012,0.084,0,,
outline_01a,route,,,,38,,
outline_01b,route,,,,29,,
outline_01c,route,,,,25,,
outline_01d,route,,,,8,,
outline_01e,route,,,,9,,
outline_01f,route,,,,9,,
outline_01g,route,,,,1,,
outline_01h,route,,,,3,,
outline_02a,route,,,,1,,
outline_02b,route,,,,1,,
outline_02c,place,,,,2,,
outline_02d,place,,,,1,,
outline_02e,place,,,,2,,
outline_02f,place,,,,3,,
outline_02g,place,,,,3,,
outline_02h,route,,,,1,,
outline_02i,route,,,,1,,
outline_02j,route,-0.003,-0.003,,0,0,
outline_02k,final,0.048,,0.054,0,,
outline_02l,final,0.126,,0.094,0,,
outline_02m,final,0.107,,0.095,0,,
outline_02n,final,,,,0,0,
outline_02o,route,,,,158,,
signoff_05_949670a,final,0.107,0.000,0.095,0,0,564620
release_1.0_be18a3c,final,0.107,0.000,0.095,0,0,564620
slew_01_414d58c,final,0.107,0.000,0.095,0,0,564635
release_1.1_6975631,final,0.107,0.000,0.095,0,0,564635
release_1.2_fef5761,final,0.177,0.000,0.051,0,0,548273
release_1.3_1b642fa,final,0.159,0.000,0.062,0,0,540148
release_1.4_3256a98,final,0.160,0.000,0.061,0,0,546806
release_1.4.1_d6bcc72,final,0.160,0.000,0.061,0,0,546806
version_15_run1,global_route,,,,1,,
version_15_run2,global_route,,,,1,,
version_15_run3,slew,,,,0,,
version_15_run4,final,0.039,0.000,0.061,0,0,549670
version_15_run5,cts,,,,,,
version_15_run6,final,0.048,0.000,0.056,0,0,543700
version_15_run7,final,0.029,0.000,0.066,0,0,545479
version_15_run8_lead017,final,0.027,0.000,0.067,0,0,
version_15_run8_lead016,final,0.026,0.000,0.064,0,0,
release_1.5_2dab236,final,0.043,0.000,0.082,0,0,545638
version_15_refill_run1,eco,-0.052,-0.317,0.071,0,,
version_15_refill_run2,final,0.163,0.000,0.100,0,0,542639
release_1.5_ed73d4b,final,0.163,0.000,0.100,0,0,542639
