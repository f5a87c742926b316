read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Microns per pixel: 3 for the full pictures, more for the small one of the README.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 3}]

# CONGESTION
# A DEF carries no global routes, so the placed design is routed globally here once more, with the layers and
# adjustments of the route stage, to fill the congestion map. The route stage's own report stays the figure of
# record; this map shows where its overflow lies.
if {[info exists ::env(CONGESTION)] && $::env(CONGESTION)} {
    set_routing_layers -signal met1-met4
    set_global_routing_layer_adjustment met1 0.45
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.10
    set_global_routing_layer_adjustment met4 0.10
    global_route -allow_congestion
    save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} -display_option [list "Heat Maps/Routing Congestion" true] $::env(PICTURE)
} else {
    # The supply grid is left out, since its met1 rails would cover the cells.
    save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
}
