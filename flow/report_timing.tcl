set stage_report $build/reports/place_timing.txt
set block [ord::get_db_block]

proc write_timing {heading} {
    global stage_report
    set report [open $stage_report a]
    puts $report "\n==== $heading"
    close $report
    report_tns >> $stage_report
    report_wns >> $stage_report
    report_worst_slack -max >> $stage_report
    report_worst_slack -min >> $stage_report
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $stage_report
    report_checks -path_delay min -group_path_count 1 -digits 3 >> $stage_report
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "%s: worst setup slack %.3f ns, tns %.3f ns, worst hold slack %.3f ns" $heading $setup $total $hold]
}

close [open $stage_report w]
write_timing "ideal clocks"
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_report

# ESTIMATED CLOCK LATENCY
# The tree to a clock's farthest register is taken as 1.2 ns of mux, gate and leaf stages plus 0.5 ns per mm of
# trunk from the clock pin. core_clk and axi_clk carry it on the clock, so the host and AXI budgets still count from
# the registers' arrival; rmii_ref carries it on its register pins only, so the RMII pins are timed against the
# clock at the pin, as on the board.
proc farthest_latency {clock} {
    set block [ord::get_db_block]
    set port [lindex [[$block findBTerm $clock] getBPins] 0]
    set origin [[lindex [$port getBoxes] 0] xMin]
    set origin_y [[lindex [$port getBoxes] 0] yMin]
    set farthest 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [$block findInst [get_full_name [$pin instance]]]
        lassign [$inst getLocation] x y
        set farthest [expr {max($farthest, abs($x - $origin) + abs($y - $origin_y))}]
    }
    return [expr {1.2 + 0.5 * [microns $farthest] / 1000.0}]
}

set latency_report [open $build/reports/clock_latency_estimate.txt w]
foreach clock {core_clk axi_clk rmii_ref aon_clk} {
    set latency($clock) [farthest_latency $clock]
    puts $latency_report [format "%-9s %.2f ns" $clock $latency($clock)]
}
close $latency_report
set shared_latency [expr {max($latency(core_clk), $latency(axi_clk))}]
set_clock_latency $shared_latency [get_clocks {core_clk axi_clk}]
set_clock_latency $latency(aon_clk) [get_clocks aon_clk]
set_clock_latency -clock rmii_ref $latency(rmii_ref) [all_registers -clock rmii_ref -clock_pins]
write_timing "estimated clock latency (core_clk and axi_clk [format %.2f $shared_latency] ns, rmii_ref [format %.2f $latency(rmii_ref)] ns)"
report_clock_min_period >> $stage_report
