# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Straps of met5 carry the current in from the block pins on the east and west edges, so their resistance sets the
# drop: at 3.2 um every 68 um it is about 7 mV at the middle of the core for 100 mW, an eighth of the 3% limit. The
# met4 straps only feed the rails between two met5 straps and are kept sparse, since met4 also carries signals.
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 55.2 -offset 27.6
add_pdn_stripe -grid core_grid -layer met5 -width 3.2 -pitch 68.0 -offset 34.0
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# MACRO GRID
# The SRAMs bring their own met4 ring (vccd1, vssd1); the met5 straps cross it and are joined to it there.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -halo {10 10 10 10} -grid_over_boundary \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
