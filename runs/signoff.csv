name,figure,value
esw,bench_ingress_mbps,3066.3
esw,cell_area_um2,751267
esw,core_area_um2,6.69736e+06
esw,die_area_um2,6.80954e+06
esw,excepted_endpoints,3806
esw,exceptions,26
esw,hold_slack_ns,0.128701
esw,max_delays_ns,49.999
esw,period_ns,13.333
esw,power_mw,136.726
esw,setup_slack_ns,0.999838
esw,synth_cells,45337
esw,timed_endpoints,85314
esw,wire_length_um,4.06623e+06
