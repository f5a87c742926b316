source flow/corners.tcl
open_stage cts
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set timing_report $build/reports/route_timing.txt
close [open $timing_report w]
file mkdir $build/route

# GLOBAL ROUTE
# Capacity kept back on the lower layers spreads the wires onto met3 and met4 and shortens detailed routing. These
# values served flat sky130 blocks with SRAMs; they are set here only, since the placer would read them as
# crowding and spread the cells.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -guide_file $build/route/$::env(DESIGN).guide \
    -congestion_report_file $build/reports/congestion.rpt -verbose
write_def $build/route/$::env(DESIGN)_global.def

estimate_parasitics -global_routing
report_scenes "global route" $timing_report

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
# The scan enable and the test mode are held by case analysis in both modes, which hides their trees from repair, and
# timing repair rebuffers their branches; the hold is lifted for this call so that their slew is repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.0 {*}[hook_options repair_timing]
repair_timing -hold -hold_margin 0.1 {*}[hook_options repair_hold]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "global route, repaired" $timing_report

# ANTENNAS
# The margin keeps nets clear of the rule once the detailed routes differ from the global ones; the SRAM inputs
# carry a gate area in their run-time LEF, so nets into them are counted too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $build/reports/antenna_global.txt

# DECAP
# Decap goes in before detailed routing, where the router still routes round it; placed later it can break
# spacing to wires. The drop map of the grid places it where the supply sags most.
analyze_power_grid -net VDD
insert_decap -target_cap 500 -cells {sky130_fd_sc_hd__decap_12 0.056 sky130_fd_sc_hd__decap_8 0.034
    sky130_fd_sc_hd__decap_6 0.023 sky130_fd_sc_hd__decap_4 0.0125}
global_connect

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1 {*}[hook_options detailed_route]
check_antennas -report_file $build/reports/antenna_route.txt

# FILL
# Fill cells alone close the rows; they carry no metal beyond the rails.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

save_stage route

# A route with violations is kept for inspection, but goes no further.
set violations [routing_violations $build/reports/route_drc.rpt]
puts "routing violations: $violations"
if {$violations} {
    error "$violations routing violations remain"
}

# TIMING ON EXTRACTED WIRES
# The database is written first: extraction drops the router's patches.
time_extracted $build/route/spef
report_scenes "routed, extracted" $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
