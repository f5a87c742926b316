source flow/setup.tcl

read_verilog $build/synth/$::env(DESIGN).v
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)

# OUTLINE
# The core is a 1.5:1 rectangle sized for CORE_UTILIZATION of cells and macros, counting every flip-flop at the
# area of its scan twin, since the swap follows right after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Once the outline is frozen, CORE_WIDTH and CORE_HEIGHT hold it whatever the netlist.
set site_width 0.46
set row_height 2.72
set core_area [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width [expr {$core_height * $::env(CORE_ASPECT)}]
if {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""} {
    set core_width $::env(CORE_WIDTH)
    set core_height $::env(CORE_HEIGHT)
}
set rows [expr {int(ceil($core_height / $row_height - 1e-6))}]
set sites [expr {int(ceil($core_width / $site_width - 1e-6))}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The margin leaves room for the pins and the ends of the grid's met5 straps.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS_TCL)

set outline [open $build/reports/floorplan.txt w]
puts $outline [format "cell_area_um2 %.0f (scan twins counted)" $cell_area]
puts $outline [format "macro_area_um2 %.0f" $macro_area]
puts $outline [format "core_um %.2f x %.2f" $core_width $core_height]
puts $outline [format "die_um %.2f x %.2f" $die_width $die_height]
puts $outline [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $outline

# MACROS AND PINS
source $::env(FLOORPLAN_SCRIPTS)/macros.tcl
source $::env(FLOORPLAN_SCRIPTS)/pins.tcl

# TAPS
# The halo keeps rows 10 um off each macro, so pins on every edge of a macro stay free for the router.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 10 -halo_width_y 10

# POWER GRID
source flow/power_grid.tcl

# SCAN SWAP
source flow/scan_swap.tcl

# REGIONS
source $::env(FLOORPLAN_SCRIPTS)/regions.tcl

save_stage floorplan
