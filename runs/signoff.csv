name,figure,value
stikine_demod,bench_bprf_mbps,6.81
stikine_demod,bench_hprf_mbps,27.223
stikine_demod,bench_power_from_ns,53443.8
stikine_demod,bench_power_to_ns,86282.8
stikine_demod,cell_area_um2,491594
stikine_demod,core_area_um2,1.23773e+06
stikine_demod,die_area_um2,2.71437e+06
stikine_demod,excepted_endpoints,1132
stikine_demod,exceptions,42
stikine_demod,hold_slack_ns,0.093589
stikine_demod,max_delays_ns,76.057
stikine_demod,period_ns,12.019
stikine_demod,power_mw,127.34
stikine_demod,setup_slack_ns,0.156387
stikine_demod,synth_cells,41234
stikine_demod,timed_endpoints,41396
stikine_demod,wire_length_um,2.39142e+06
