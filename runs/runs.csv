run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
synth_tri_ii_2,synth,,,,,,10552
synth_tri_ii_3,synth,,,,,,9981
place_first,place,-73.6,-3247.0,-13.7,0.53%,,10803
ir_grid,place,-73.6,-3247.0,-13.7,0.53%,,10803
place_scan_sizing (not kept),place,-78.6,-2445.4,-13.7,0.54%,,10803
place_final,place,-71.0,-2286.8,-13.9,0.56%,,10807
synth_abc_area_3,synth,,,,,,9736
place_abc_mapper,place,-16.6,-307.0,-14.5,,,10446
cts_nearest_leaf,cts,-9.8,-43.2,11.4,,,
cts_tap_by_timing,cts,-9.9,-42.2,11.6,,,
cts_macro_delay_chain,cts,-8.0,-13.0,-13.1,,,
grt_first,grt,-3.6,-36.1,6.4,0,,11671
cts_scan_reorder,cts,-8.0,-13.1,-18.3,,,
cts_gated_register_files,cts,-5.4,-10.2,11.0,,,11202
grt_on_cts_run6,grt,-17.9,-1053.6,6.1,0,,
cts_gate_feed_trial,cts,,,,,,
grt_on_gate_feed_trial,grt,-19.8,-2210.1,6.9,0,,
route_clean_checkout,route,,,,0,1,
final_clean_checkout,final,-20.7,-993.8,-5.9,,1,11236
signoff_first_whole,signoff,28.0,,-5.1,,0,11236
eco_run1_setup_crash,eco,-29.7,-2355.9,-6.3,,,
eco_run2_stopped,eco,,,,,,
eco_run3_routed_stopped,eco,,,,,1038,
eco_run4_vt_swaps,eco,28.0,,0.8,,1,11236
signoff_eco_run4,signoff,28.0,,0.3,,0,11236
eco_run7_clock_swaps,eco,28.0,,0.8,,1,11236
signoff_eco_run7,signoff,28.0,,0.3,,0,11236
eco_run9_capture_clock,eco,28.0,,3.9,,1,11236
signoff_eco_run9,signoff,28.0,,4.5,,0,11236
make_signoff_run4_cts,cts,-34.1,-865.0,12.0,,,
make_signoff_run4_grt,grt,-25.3,-644.1,12.0,0,,
make_signoff_run4_route,route,,,,,0,
eco_run10,eco,24.2,,5.8,,0,11140
signoff_make_signoff_run4,signoff,24.2,,5.9,,0,11140
make_signoff_run6_route,route,,,,,0,
signoff_make_signoff_run6,signoff,24.2,,5.9,,0,11140
make_signoff_run7_route,route,,,,,0,
signoff_make_signoff_run7,signoff,24.2,,5.9,,0,11140
eco_no_return_trial_run1,eco_route,,,,,30,
eco_no_return_make1,eco,-33.8,,5.4,,0,
eco_no_return_make2_signoff,signoff,24.2,,5.8,,12,
eco_no_return_b_signoff,signoff,24.1,,5.9,,14,11169
eco_no_return_d_release_pass3,eco_route,,,,,42,
eco_no_return_d_repair2,eco_route,,,,,44,
eco_no_return_e_repair2,eco_route,,,,,0,
eco_no_return_e_signoff,signoff,24.1,,5.9,,0,11169
eco_no_return_e_release,signoff,24.1,,5.9,,0,11169
make_signoff_9_rayl,signoff,24.2,,5.9,,0,11140
make_signoff_9_no_return_repair1,eco_route,,,,,0,
make_signoff_9_no_return,signoff,24.1,,5.9,,0,11169
make_signoff_9_no_return_release,signoff,24.1,,5.9,,0,11169
make_signoff_9_no_return_release_ws_lock,signoff,24.1,,5.9,,0,11169
spares_ws_run10,signoff,23.6,,5.9,,0,11285
make_signoff_10,signoff,24.2,,5.9,,0,11140
make_signoff_10_no_return,signoff,24.1,,5.9,,0,11169
