# BOUNDARY
set clock_ports [get_ports {core_clk axi_clk rmii_ref aon_clk scan_clk}]
set data_inputs [get_ports -filter "direction == input" {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*] phy_* wake_* host_* s_axi_*
                                                         test_mode scan_en scan_in[*] *_rst_n}]

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# The cells' own limit. The SRAMs' address and mask pins keep the 0.5 ns of their library's copy, where the
# pins' 0.04 ns is met by no cell.
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# CLOCK GATING
set_clock_gating_check -setup 0.1 -hold 0.05
