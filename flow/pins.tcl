proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# WEST EDGE
# Clocks and resets enter at the southwest corner beside the clock unit. RMII follows within 700 um of that corner,
# so the rmii_ref tree to the pin registers stays short, and the PHY sideband lies north of it.
set_io_pin_constraint -region left:20-100 -group -pin_names [port_names {core_clk axi_clk rmii_ref aon_clk scan_clk *_rst_n}]
set_io_pin_constraint -region left:110-700 -pin_names [port_names {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*] rmii_txd[*] rmii_tx_en[*]}]
set_io_pin_constraint -region left:760-1700 -pin_names [port_names {phy_*}]

# SOUTH EDGE
set_io_pin_constraint -region bottom:20-420 -pin_names [port_names {test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:480-640 -pin_names [port_names {wake_in wake_out}]

# EAST EDGE
# Host port and AXI face the southeast block, below the buffer stack.
set_io_pin_constraint -region right:20-[expr {int([lindex $buffer_rows 0])}] -pin_names [port_names {host_* s_axi_* irq}]

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 15 -min_distance 1 -min_distance_in_tracks
