name,figure,value
esw,bench_ingress_mbps,3066.3
esw,cell_area_um2,759356
esw,core_area_um2,6.69736e+06
esw,die_area_um2,6.80954e+06
esw,excepted_endpoints,3752
esw,exceptions,26
esw,hold_slack_ns,0.038647
esw,max_delays_ns,49.999
esw,period_ns,13.333
esw,power_mw,84.7373
esw,setup_slack_ns,1.19719
esw,synth_cells,44138
esw,timed_endpoints,85030
esw,wire_length_um,4.10764e+06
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
esw83,bench_ingress_mbps,3335
esw83,cell_area_um2,759356
esw83,core_area_um2,6.69736e+06
esw83,die_area_um2,6.80954e+06
esw83,excepted_endpoints,3752
esw83,exceptions,26
esw83,hold_slack_ns,0.038647
esw83,max_delays_ns,46
esw83,period_ns,12
esw83,power_mw,87.4185
esw83,setup_slack_ns,0.252026
esw83,synth_cells,44138
esw83,timed_endpoints,85030
esw83,wire_length_um,4.10764e+06
esw_c,bench_ingress_mbps,3066.3
esw_c,cell_area_um2,757917
esw_c,core_area_um2,4.99386e+06
esw_c,die_area_um2,5.09085e+06
esw_c,excepted_endpoints,3744
esw_c,exceptions,26
esw_c,hold_slack_ns,0.011538
esw_c,max_delays_ns,49.999
esw_c,period_ns,13.333
esw_c,power_mw,83.4512
esw_c,setup_slack_ns,0.910188
esw_c,synth_cells,44138
esw_c,timed_endpoints,85022
esw_c,wire_length_um,4.0385e+06
esw_c83,bench_ingress_mbps,3335
esw_c83,cell_area_um2,757917
esw_c83,core_area_um2,4.99386e+06
esw_c83,die_area_um2,5.09085e+06
esw_c83,excepted_endpoints,3744
esw_c83,exceptions,26
esw_c83,hold_slack_ns,0.011538
esw_c83,max_delays_ns,46
esw_c83,period_ns,12
esw_c83,power_mw,86.0517
esw_c83,setup_slack_ns,0.158527
esw_c83,synth_cells,44138
esw_c83,timed_endpoints,85022
esw_c83,wire_length_um,4.0385e+06
