# CLOCKS
# In shift every esw_clock_mux selects scan_clk on A1, so this one clock reaches all four domains.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# MODE
# Shift mode: test_mode bypasses the reset synchronizers and holds the SRAM chip selects off.
set_case_analysis 1 [get_ports test_mode]

# scan_en holds every scan flip-flop on its chain input.
set_case_analysis 1 [get_ports scan_en]

source constraints/esw_common.sdc
source /opt/signoff/sdc.tcl

# SCAN_CLK: TESTER
# The tester drives and samples every pin against scan_clk, the functional clocks aside.
set tester_inputs [get_ports -filter "direction == input" {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*] phy_* wake_* host_*
                                                           s_axi_* test_mode scan_en scan_in[*] *_rst_n}]
set tester_outputs [all_outputs]
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -min 0.0 $tester_inputs
set_input_delay {*}$tester -max 12.0 $tester_inputs
set_output_delay {*}$tester -min 0.0 $tester_outputs
set_output_delay {*}$tester -max 12.0 $tester_outputs
