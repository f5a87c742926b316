source flow/setup.tcl
open_stage stitch
set_dont_use $::env(DONT_USE)
set_routing_layers -signal met1-met4 -clock met3-met4
source flow/spares.tcl

# GLOBAL PLACEMENT
# Timing-driven from the places of the first placement, with the ports timed against an estimate of the clock tree.
global_placement -timing_driven -virtual_cts -skip_initial_place -density 0.55

# GUIDE REGIONS
# Regions that hold whole blocks of logic also keep the port and repair buffers out, so they are released once
# global placement has spread the cells, where the outline's floorplan asks for it.
if {$::env(GUIDE_REGIONS) eq "release_after_placement"} {
    foreach group [[ord::get_db_block] getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [[ord::get_db_block] getRegions] {
        odb::dbRegion_destroy $region
    }
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own, so that the pin's load and the outside driver's slew stop there.
buffer_ports -inputs -outputs

# REPAIR
# scan_en reaches every register and is held by case analysis in the functional constraints, so its net is named
# for repair, which else leaves such nets alone.
estimate_parasitics -placement
repair_design -case_ports

# LEGALIZATION
# conb_1 beside some cells breaks a spacing rule of the kit, so it gets a site of room on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement
check_placement -verbose

save_stage place

estimate_parasitics -placement
source flow/report_timing.tcl
