name,figure,value
esw,bench_ingress_mbps,3066.3
esw,cell_area_um2,728770
esw,core_area_um2,6.69736e+06
esw,die_area_um2,6.80954e+06
esw,excepted_endpoints,3768
esw,exceptions,26
esw,hold_slack_ns,0.056043
esw,max_delays_ns,49.999
esw,period_ns,13.333
esw,power_mw,88.7241
esw,setup_slack_ns,0.742901
esw,synth_cells,43519
esw,timed_endpoints,84950
esw,wire_length_um,3.92614e+06
esw-eco,bench_ingress_mbps,3066.3
esw-eco,cell_area_um2,728770
esw-eco,core_area_um2,6.69736e+06
esw-eco,die_area_um2,6.80954e+06
esw-eco,excepted_endpoints,3768
esw-eco,exceptions,26
esw-eco,hold_slack_ns,0.056088
esw-eco,max_delays_ns,49.999
esw-eco,period_ns,13.333
esw-eco,power_mw,88.7286
esw-eco,setup_slack_ns,0.742901
esw-eco,synth_cells,43781
esw-eco,timed_endpoints,84954
esw-eco,wire_length_um,3.93069e+06
