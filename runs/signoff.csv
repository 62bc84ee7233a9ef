name,figure,value
sarlat_favg,bench_registration_cycles_per_pixel,1.029
sarlat_favg,bench_shift_latency_cycles,9183
sarlat_favg,cell_area_um2,1.07959e+06
sarlat_favg,core_area_um2,5.89122e+06
sarlat_favg,die_area_um2,6.03291e+06
sarlat_favg,excepted_endpoints,55826
sarlat_favg,exceptions,15
sarlat_favg,hold_slack_ns,0.072467
sarlat_favg,max_delays_ns,50
sarlat_favg,period_ns,10
sarlat_favg,power_mw,203.3
sarlat_favg,setup_slack_ns,0.216703
sarlat_favg,synth_cells,84164
sarlat_favg,timed_endpoints,94376
sarlat_favg,wire_length_um,5.84838e+06
sarlat_favg_eco,bench_registration_cycles_per_pixel,1.029
sarlat_favg_eco,bench_shift_latency_cycles,9183
sarlat_favg_eco,cell_area_um2,1.036e+06
sarlat_favg_eco,core_area_um2,5.95161e+06
sarlat_favg_eco,die_area_um2,6.07864e+06
sarlat_favg_eco,excepted_endpoints,54578
sarlat_favg_eco,exceptions,15
sarlat_favg_eco,hold_slack_ns,0.100159
sarlat_favg_eco,max_delays_ns,50
sarlat_favg_eco,period_ns,10
sarlat_favg_eco,power_mw,280.443
sarlat_favg_eco,setup_slack_ns,0.196145
sarlat_favg_eco,synth_cells,89811
sarlat_favg_eco,timed_endpoints,93070
sarlat_favg_eco,wire_length_um,5.5833e+06
