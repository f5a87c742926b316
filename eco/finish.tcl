# The spliced layout as the ECO's final stage: database, netlist and extraction at every corner, with the checks
# that the router's scratch session can't make on the whole block.
source flow/corners.tcl
read_def $::env(ECO_SPLICED_DEF)
set ::clock_tree_built 1
read_modes
source $::env(RC_TCL)
set timing_report $build/reports/eco_timing.txt
close [open $timing_report w]

# CHECKS
set violations [routing_violations $::env(ECO_SCRATCH)/route_drc.rpt]
puts "routing violations: $violations"
if {$violations} {
    error "$violations routing violations in the ECO's nets"
}
check_placement -verbose
check_antennas -report_file $build/reports/antenna_eco.txt

save_stage final

# TIMING
time_extracted $build/final/spef
report_scenes "ECO, extracted" $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# The new wires must keep to the library's and the constraints' limits at every corner.
set electrical [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
                    fanout [sta::max_fanout_violation_count]]
puts "electrical violations: $electrical"
foreach {limit count} $electrical {
    if {$count} {
        error "$count pins over their $limit limit after the ECO (see $timing_report)"
    }
}
