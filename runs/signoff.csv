name,figure,value
stikine_demod,bench_bprf_mbps,6.81
stikine_demod,bench_hprf_mbps,27.223
stikine_demod,bench_power_from_ns,53443.8
stikine_demod,bench_power_to_ns,86282.8
stikine_demod,cell_area_um2,451064
stikine_demod,core_area_um2,1.19084e+06
stikine_demod,die_area_um2,2.68877e+06
stikine_demod,excepted_endpoints,1174
stikine_demod,exceptions,42
stikine_demod,hold_slack_ns,0.10102
stikine_demod,max_delays_ns,76.057
stikine_demod,period_ns,12.019
stikine_demod,power_mw,111.572
stikine_demod,setup_slack_ns,0.215505
stikine_demod,synth_cells,40088
stikine_demod,timed_endpoints,41980
stikine_demod,wire_length_um,2.43257e+06
stikine_demod_base2,bench_bprf_mbps,6.808
stikine_demod_base2,bench_hprf_mbps,27.23
stikine_demod_base2,bench_power_from_ns,37271.8
stikine_demod_base2,bench_power_to_ns,86517.2
stikine_demod_base2,cell_area_um2,449908
stikine_demod_base2,core_area_um2,1.2004e+06
stikine_demod_base2,die_area_um2,2.69416e+06
stikine_demod_base2,excepted_endpoints,1146
stikine_demod_base2,exceptions,42
stikine_demod_base2,hold_slack_ns,0.092969
stikine_demod_base2,max_delays_ns,76.057
stikine_demod_base2,period_ns,12.019
stikine_demod_base2,power_mw,111.022
stikine_demod_base2,setup_slack_ns,0.172835
stikine_demod_base2,synth_cells,39876
stikine_demod_base2,timed_endpoints,42378
stikine_demod_base2,wire_length_um,2.22846e+06
stikine_demod_base3,bench_bprf_mbps,6.809
stikine_demod_base3,bench_hprf_mbps,27.23
stikine_demod_base3,bench_power_from_ns,37271.8
stikine_demod_base3,bench_power_to_ns,86517.2
stikine_demod_base3,cell_area_um2,462078
stikine_demod_base3,core_area_um2,1.2394e+06
stikine_demod_base3,die_area_um2,2.72268e+06
stikine_demod_base3,excepted_endpoints,1128
stikine_demod_base3,exceptions,42
stikine_demod_base3,hold_slack_ns,0.082845
stikine_demod_base3,max_delays_ns,76.057
stikine_demod_base3,period_ns,12.019
stikine_demod_base3,power_mw,111.847
stikine_demod_base3,setup_slack_ns,0.242335
stikine_demod_base3,synth_cells,41095
stikine_demod_base3,timed_endpoints,43956
stikine_demod_base3,wire_length_um,2.22564e+06
stikine_demod_metal1,bench_bprf_mbps,6.81
stikine_demod_metal1,bench_hprf_mbps,27.223
stikine_demod_metal1,bench_power_from_ns,53443.8
stikine_demod_metal1,bench_power_to_ns,86282.8
stikine_demod_metal1,cell_area_um2,451064
stikine_demod_metal1,core_area_um2,1.19084e+06
stikine_demod_metal1,die_area_um2,2.68877e+06
stikine_demod_metal1,excepted_endpoints,1174
stikine_demod_metal1,exceptions,42
stikine_demod_metal1,hold_slack_ns,0.100843
stikine_demod_metal1,max_delays_ns,76.057
stikine_demod_metal1,period_ns,12.019
stikine_demod_metal1,power_mw,111.574
stikine_demod_metal1,setup_slack_ns,0.215505
stikine_demod_metal1,synth_cells,39943
stikine_demod_metal1,timed_endpoints,41980
stikine_demod_metal1,wire_length_um,2.43389e+06
stikine_demod_metal2,bench_bprf_mbps,6.81
stikine_demod_metal2,bench_hprf_mbps,27.223
stikine_demod_metal2,bench_power_from_ns,53443.8
stikine_demod_metal2,bench_power_to_ns,86282.8
stikine_demod_metal2,cell_area_um2,451064
stikine_demod_metal2,core_area_um2,1.19084e+06
stikine_demod_metal2,die_area_um2,2.68877e+06
stikine_demod_metal2,excepted_endpoints,1176
stikine_demod_metal2,exceptions,42
stikine_demod_metal2,hold_slack_ns,0.100636
stikine_demod_metal2,max_delays_ns,76.057
stikine_demod_metal2,period_ns,12.019
stikine_demod_metal2,power_mw,111.594
stikine_demod_metal2,setup_slack_ns,0.215435
stikine_demod_metal2,synth_cells,40151
stikine_demod_metal2,timed_endpoints,41989
stikine_demod_metal2,wire_length_um,2.43558e+06
stikine_demod_metal3,bench_bprf_mbps,6.81
stikine_demod_metal3,bench_hprf_mbps,27.223
stikine_demod_metal3,bench_power_from_ns,53443.8
stikine_demod_metal3,bench_power_to_ns,86282.8
stikine_demod_metal3,cell_area_um2,451064
stikine_demod_metal3,core_area_um2,1.19084e+06
stikine_demod_metal3,die_area_um2,2.68877e+06
stikine_demod_metal3,excepted_endpoints,1176
stikine_demod_metal3,exceptions,42
stikine_demod_metal3,hold_slack_ns,0.009832
stikine_demod_metal3,max_delays_ns,76.057
stikine_demod_metal3,period_ns,12.019
stikine_demod_metal3,power_mw,111.851
stikine_demod_metal3,setup_slack_ns,0.215435
stikine_demod_metal3,synth_cells,39992
stikine_demod_metal3,timed_endpoints,41989
stikine_demod_metal3,wire_length_um,2.45017e+06
