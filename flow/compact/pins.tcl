proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# WEST EDGE
# Clocks and resets enter at the southwest corner, RMII follows along the MAC block, and the PHY sideband lies in
# the band between the MAC block and the table macros, beside the sleep and wake unit.
set mac_top [expr {$core_bottom + $::env(MAC_BLOCK_HEIGHT)}]
set rmii_top [expr {int($mac_top - $core_bottom - 40)}]
set sideband_bottom [expr {int($mac_top - $core_bottom + 40)}]
set sideband_top [expr {int($tables_south - $core_bottom - 20)}]
set_io_pin_constraint -region left:20-100 -group -pin_names [port_names {core_clk axi_clk rmii_ref aon_clk scan_clk *_rst_n}]
set_io_pin_constraint -region left:110-$rmii_top -pin_names [port_names {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*] rmii_txd[*] rmii_tx_en[*]}]
set_io_pin_constraint -region left:$sideband_bottom-$sideband_top -pin_names [port_names {phy_*}]

# SOUTH EDGE
set_io_pin_constraint -region bottom:20-420 -pin_names [port_names {test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:480-640 -pin_names [port_names {wake_in wake_out}]

# EAST EDGE
# Host port and AXI face the band south of the buffer stack and run on north along the buffer's east channel.
set east_pin_top [expr {int($core_bottom + $::env(EAST_PIN_SPAN))}]
set_io_pin_constraint -region right:20-$east_pin_top -pin_names [port_names {host_* s_axi_* irq}]

place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 15 -min_distance 1 -min_distance_in_tracks
