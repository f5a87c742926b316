# Routes the ECO's nets in a scratch copy of the layout and writes them out for the splice. Every other net is
# turned into a special net with its own shapes as special wires, so the router treats it as a fixed obstacle and
# can neither move it nor reroute a neighbour. The ECO keeps to met1 to met3, which leaves met4 and the grid as
# they were.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set block [ord::get_db_block]

set handle [open $::env(ECO_NET_LIST)]
set eco_nets [split [string trim [read $handle]] \n]
close $handle

# HELD NETS
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_nets {}
set shapes 0
foreach net [$block getNets] {
    if {[$net getName] in $eco_nets || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held_nets $net
}
puts "eco route: [llength $held_nets] nets held with $shapes shapes, [llength $eco_nets] to route"

# ROUTING
set_routing_layers -signal met1-met3 -clock met1-met3
global_route -guide_file $::env(ECO_SCRATCH)/eco.guide -verbose
# Options that only the router of tools/ knows come from the hook file; without one they are left out.
proc hook_options {step} {
    return {}
}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}
detailed_route -output_drc $::env(ECO_SCRATCH)/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer met3 \
    -verbose 1 {*}[hook_options eco_detailed_route]
check_antennas -report_file $::env(ECO_SCRATCH)/antenna.txt

# Only the ECO's nets are taken from this copy. Some held shapes are router patches of odd size, which DEF can't
# give as special wires, so the held wiring is dropped before writing.
foreach net $held_nets {
    odb::dbNet_destroySWires $net
}
write_def $::env(ECO_SCRATCH)/routed.def
