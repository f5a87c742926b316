source flow/setup.tcl
open_stage floorplan

# FIRST PLACEMENT
# A quick placement gives the registers the locations by which the chains are cut and ordered.
global_placement -density 0.6 -skip_initial_place

source flow/scan_stitch.tcl
global_connect

save_stage stitch
