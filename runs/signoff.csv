name,figure,value
mulgara,bench_lanes,16
mulgara,bench_latency_cycles,2
mulgara,bench_passes,64
mulgara,bench_profile_cycles,16451
mulgara,cell_area_um2,809034
mulgara,core_area_um2,2.22777e+06
mulgara,die_area_um2,2.29433e+06
mulgara,die_aspect,1.50167
mulgara,excepted_endpoints,4832
mulgara,exceptions,4
mulgara,hold_slack_ns,0.090121
mulgara,max_delays_ns,24.165
mulgara,pass_cycles,257.047
mulgara,period_ns,8.33
mulgara,power_mw,20.5827
mulgara,setup_slack_ns,0.02902
mulgara,synth_cells,36590
mulgara,timed_endpoints,33468
mulgara,wire_length_um,2.02716e+06
mulgara-eco,bench_lanes,16
mulgara-eco,bench_latency_cycles,2
mulgara-eco,bench_passes,64
mulgara-eco,bench_profile_cycles,16451
mulgara-eco,cell_area_um2,808595
mulgara-eco,core_area_um2,2.22777e+06
mulgara-eco,die_area_um2,2.29433e+06
mulgara-eco,die_aspect,1.50167
mulgara-eco,excepted_endpoints,4838
mulgara-eco,exceptions,4
mulgara-eco,hold_slack_ns,0.096012
mulgara-eco,max_delays_ns,24.165
mulgara-eco,pass_cycles,257.047
mulgara-eco,period_ns,8.33
mulgara-eco,power_mw,20.6105
mulgara-eco,setup_slack_ns,0.036485
mulgara-eco,synth_cells,36654
mulgara-eco,timed_endpoints,33480
mulgara-eco,wire_length_um,2.03798e+06
