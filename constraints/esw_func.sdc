# GRADE
# One layout serves both speed grades, and SPEED_GRADE picks the one timed here. Every value below that follows a
# clock period is written for each grade.
switch -- $::env(SPEED_GRADE) {
    75 {
        set core_period 13.333
        set core_setup_uncertainty 0.400
        set axi_period 26.666
        set axi_setup_uncertainty 0.800
    }
    83 {
        set core_period 12.000
        set core_setup_uncertainty 0.360
        set axi_period 24.000
        set axi_setup_uncertainty 0.720
    }
    default {
        error "SPEED_GRADE must be 75 or 83, not $::env(SPEED_GRADE)"
    }
}

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# axi_clk is core_clk divided by two in the chip clock unit with rising edges aligned, so both start at 0 and the
# paths between them are timed as single-cycle paths.
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_clk]
set_clock_uncertainty -setup $axi_setup_uncertainty [get_clocks axi_clk]
set_clock_uncertainty -hold 0.050 [get_clocks axi_clk]

create_clock -name rmii_ref -period 20.0 [get_ports rmii_ref]
set_clock_uncertainty -setup 0.600 [get_clocks rmii_ref]
set_clock_uncertainty -hold 0.050 [get_clocks rmii_ref]

create_clock -name aon_clk -period 1000.0 [get_ports aon_clk]
set_clock_uncertainty -setup 30.0 [get_clocks aon_clk]
set_clock_uncertainty -hold 0.050 [get_clocks aon_clk]

# DUTY CYCLE
# The clock unit holds core_clk between 45% and 55% duty cycle at the pin, so a falling edge can come 5% of the
# period early or late. Paths between opposite edges (the half-cycle SRAM read, the lockup latches) take that on
# top of the uncertainty. An edge pair's uncertainty replaces the clock's own, so it is given in full. Hold takes
# the distortion too, because the error shortens the phase that an opposite-edge hold check spans, and that phase
# leaves several nanoseconds.
# The layout flow, from synthesis to the ECO round, runs with FLOW_DUTY_CYCLE=nominal and times these paths at
# 50%. None of them comes near failing (the half-cycle read keeps +1.9 ns at 12 ns with the distortion), while any
# change of the flow's constraints redraws the netlist, the placement and the trees: with the distortion in the
# flow, core_clk came out 0.05 to 1.25 ns later than on release 2.0's layout and over its skew limit once (runs
# r21d and r21e). Sign-off, the checks and the hand-off time the distortion.
if {![info exists ::env(FLOW_DUTY_CYCLE)] || $::env(FLOW_DUTY_CYCLE) ne "nominal"} {
    set core_duty_distortion [expr {0.05 * $core_period}]
    set core_opposite_setup [expr {$core_setup_uncertainty + $core_duty_distortion}]
    set core_opposite_hold [expr {0.050 + $core_duty_distortion}]
    set core_clock [get_clocks core_clk]
    set_clock_uncertainty -setup $core_opposite_setup -rise_from $core_clock -fall_to $core_clock
    set_clock_uncertainty -setup $core_opposite_setup -fall_from $core_clock -rise_to $core_clock
    set_clock_uncertainty -hold $core_opposite_hold -rise_from $core_clock -fall_to $core_clock
    set_clock_uncertainty -hold $core_opposite_hold -fall_from $core_clock -rise_to $core_clock

    # Two lockup latches open on the falling edge of core_clk and feed axi_clk registers, so that edge pair takes
    # the distortion of core_clk on top of the uncertainty of axi_clk.
    set core_axi_opposite_setup [expr {$axi_setup_uncertainty + $core_duty_distortion}]
    set_clock_uncertainty -setup $core_axi_opposite_setup -fall_from $core_clock -rise_to [get_clocks axi_clk]
    set_clock_uncertainty -hold $core_opposite_hold -fall_from $core_clock -rise_to [get_clocks axi_clk]

    # rmii_ref comes from the board oscillator, which promises only the 35% to 65% duty cycle of the RMII
    # reference, so a falling edge can come 15% of the period early or late. Only the lockup latches of the scan
    # chains open on it.
    set rmii_duty_distortion [expr {0.15 * 20.0}]
    set rmii_opposite_setup [expr {0.600 + $rmii_duty_distortion}]
    set rmii_opposite_hold [expr {0.050 + $rmii_duty_distortion}]
    set rmii_clock [get_clocks rmii_ref]
    set_clock_uncertainty -setup $rmii_opposite_setup -rise_from $rmii_clock -fall_to $rmii_clock
    set_clock_uncertainty -setup $rmii_opposite_setup -fall_from $rmii_clock -rise_to $rmii_clock
    set_clock_uncertainty -hold $rmii_opposite_hold -rise_from $rmii_clock -fall_to $rmii_clock
    set_clock_uncertainty -hold $rmii_opposite_hold -fall_from $rmii_clock -rise_to $rmii_clock
}

# MODE
# Functional mode: every esw_clock_mux passes its domain clock on A0 and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# The scan flip-flops take their functional data, so the scan enable tree holds still.
set_case_analysis 0 [get_ports scan_en]

source constraints/esw_common.sdc
source /opt/signoff/sdc.tcl

# CORE_CLK: HOST PORT
set host_inputs [get_ports {host_rx_valid host_rx_first host_rx_last host_rx_data[*] host_rx_keep[*] host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_valid host_tx_first host_tx_last host_tx_data[*] host_tx_keep[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_input_delay {*}$core_outside -max 6.0 $host_inputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs
set_output_delay {*}$core_outside -max 5.3 $host_outputs

# AXI_CLK: AXI4-LITE
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
                           s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                            s_axi_rdata[*] s_axi_rresp[*] irq}]
set axi_outside [at_mean_arrival axi_clk]
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_input_delay {*}$axi_outside -max 13.0 $axi_inputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
set_output_delay {*}$axi_outside -max 13.0 $axi_outputs

# RMII_REF: RMII
# The PHYs share the board oscillator, so their budget counts from the rmii_ref pin and not from the tree.
set rmii_inputs [get_ports {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]}]
set rmii_outputs [get_ports {rmii_txd[*] rmii_tx_en[*]}]
set_input_delay -clock rmii_ref -min 3.0 $rmii_inputs
set_input_delay -clock rmii_ref -max 9.0 $rmii_inputs
set_output_delay -clock rmii_ref -min -2.5 $rmii_outputs
set_output_delay -clock rmii_ref -max 8.0 $rmii_outputs

# AON_CLK: SIDEBAND AND WAKE
# Sideband and wake inputs are asynchronous and reach only a two-flop synchronizer, so their path is a bound on
# wire and buffers rather than a clocked budget, with no hold requirement.
set async_inputs [get_ports {phy_lps_rx[*] phy_sleep[*] phy_wake[*] wake_in}]
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Sideband and wake outputs come from aon_clk registers and the PHYs and the zone processor sample them through
# their own synchronizers, so only the wire from the register to the pin is bounded.
set async_outputs [get_ports {phy_sleep_req[*] phy_sleep_abort[*] phy_wake_fwd[*] wake_out}]
set_max_delay 10.0 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# RESETS
# Each raw reset is asynchronous and reaches only its domain's reset synchronizer, so it is bounded like the
# sideband inputs, with no hold requirement.
set reset_inputs [get_ports {core_rst_n axi_rst_n rmii_rst_n aon_rst_n}]
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# SCAN PORTS
# The chains' inputs hold still in functional mode and are timed against scan_clk in shift, so here they are only
# bounded to keep the first wire of each chain short.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

# The chains' outputs are likewise static here and only bounded, to keep the last wire of each chain short.
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# CROSSINGS
# Each crossing between asynchronous clocks is bounded by the faster clock's period, so that the bits of a Gray
# pointer, and the FIFO entry it points to, arrive within one destination cycle; none has a hold requirement. Scan
# chains step between these clock pairs too, through lockup latches.

# Receive FIFOs: write pointers, entries and flush handshake, rmii_ref to core_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rmii_ref] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rmii_ref] -to [get_clocks core_clk]

# Transmit FIFOs: write pointers, entries and flush handshake, core_clk to rmii_ref.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rmii_ref]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rmii_ref]

# Queue status requests, core_clk to aon_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks aon_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks aon_clk]

# Queue status acknowledges and the supervisors' SLEEP states, aon_clk to core_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks aon_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks aon_clk] -to [get_clocks core_clk]

# Register bridge requests and write data, axi_clk to aon_clk.
set_max_delay $axi_period -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks aon_clk]
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks aon_clk]

# Register bridge acknowledges and status, aon_clk to axi_clk.
set_max_delay $axi_period -ignore_clock_latency -from [get_clocks aon_clk] -to [get_clocks axi_clk]
set_false_path -hold -from [get_clocks aon_clk] -to [get_clocks axi_clk]
