name,figure,value
nnt_slice,bench_bist_clocks,5628
nnt_slice,bench_interval_clocks,32
nnt_slice,bench_latency_clocks,110
nnt_slice,bench_traffic_end_ns,203315
nnt_slice,bench_traffic_start_ns,186573
nnt_slice,cell_area_um2,3.27225e+06
nnt_slice,core_area_um2,5.8916e+06
nnt_slice,die_area_um2,6.08737e+06
nnt_slice,die_aspect,1.6001
nnt_slice,excepted_endpoints,94592
nnt_slice,exceptions,29
nnt_slice,hold_slack_ns,0.118968
nnt_slice,max_delays_ns,7.86
nnt_slice,period_ns,7.86
nnt_slice,power_mw,162.751
nnt_slice,setup_slack_ns,0.310212
nnt_slice,synth_cells,181633
nnt_slice,timed_endpoints,214480
nnt_slice,wire_length_um,1.50779e+07
nnt_slice-eco,bench_bist_clocks,5628
nnt_slice-eco,bench_interval_clocks,32
nnt_slice-eco,bench_latency_clocks,110
nnt_slice-eco,bench_traffic_end_ns,203315
nnt_slice-eco,bench_traffic_start_ns,186573
nnt_slice-eco,cell_area_um2,2.97488e+06
nnt_slice-eco,core_area_um2,5.8916e+06
nnt_slice-eco,die_area_um2,6.08737e+06
nnt_slice-eco,die_aspect,1.6001
nnt_slice-eco,excepted_endpoints,61588
nnt_slice-eco,exceptions,28
nnt_slice-eco,hold_slack_ns,0.124091
nnt_slice-eco,max_delays_ns,7.86
nnt_slice-eco,period_ns,7.86
nnt_slice-eco,power_mw,154.988
nnt_slice-eco,setup_slack_ns,0.237367
nnt_slice-eco,synth_cells,179938
nnt_slice-eco,timed_endpoints,198016
nnt_slice-eco,wire_length_um,1.46945e+07
nnt_slice-fill,bench_bist_clocks,5628
nnt_slice-fill,bench_interval_clocks,32
nnt_slice-fill,bench_latency_clocks,110
nnt_slice-fill,bench_traffic_end_ns,203315
nnt_slice-fill,bench_traffic_start_ns,186573
nnt_slice-fill,cell_area_um2,2.97488e+06
nnt_slice-fill,core_area_um2,5.8916e+06
nnt_slice-fill,die_area_um2,6.08737e+06
nnt_slice-fill,die_aspect,1.6001
nnt_slice-fill,excepted_endpoints,61588
nnt_slice-fill,exceptions,28
nnt_slice-fill,hold_slack_ns,0.124091
nnt_slice-fill,max_delays_ns,7.86
nnt_slice-fill,period_ns,7.86
nnt_slice-fill,power_mw,154.988
nnt_slice-fill,setup_slack_ns,0.237367
nnt_slice-fill,synth_cells,179938
nnt_slice-fill,timed_endpoints,198016
nnt_slice-fill,wire_length_um,1.46945e+07
