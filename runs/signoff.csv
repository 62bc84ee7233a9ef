name,figure,value
sarlat_favg,bench_registration_cycles_per_pixel,1.029
sarlat_favg,bench_shift_latency_cycles,9183
sarlat_favg,cell_area_um2,1.0175e+06
sarlat_favg,core_area_um2,4.96174e+06
sarlat_favg,die_area_um2,6.96467e+06
sarlat_favg,excepted_endpoints,1736
sarlat_favg,exceptions,15
sarlat_favg,hold_slack_ns,0.128811
sarlat_favg,max_delays_ns,10
sarlat_favg,period_ns,10
sarlat_favg,power_mw,278.325
sarlat_favg,setup_slack_ns,0.202073
sarlat_favg,synth_cells,87433
sarlat_favg,timed_endpoints,75418
sarlat_favg,wire_length_um,5.21055e+06
