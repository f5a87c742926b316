# GUIDE REGIONS
# Registers are held to the regions of the plan's data flow: aon_clk registers in the north of the west band beside
# the sideband pins, and the host port and the axi_clk registers in the southeast block beside their pins, under the
# buffer stack. Left free, the placer takes the host port away from its pins. The MACs get no region: held to the
# south of the west band, their logic piled up against the region's east edge, where the words of fourteen FIFOs
# leave for the core, and global routing found six times the tracks there. Their pins hold them near the west edge,
# and the longer rmii_ref tree that follows is met by hold buffers on the receive pins.
set west_band 700.0
set mac_band_top 1300.0

set members(aon_band) {}
set members(southeast_block) {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [lindex [clock_domain $inst] 0]
    if {$clock eq "aon_clk"} {
        lappend members(aon_band) $inst
    } elseif {$clock eq "axi_clk" || [string match "u_host_port.*" [$inst getName]]} {
        lappend members(southeast_block) $inst
    }
}

proc guide_region {name members x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    if {[llength $members] == 0} {
        error "region $name has no registers"
    }
    puts "region $name: [llength $members] registers"
}

guide_region aon_band $members(aon_band) $core_left [expr {$core_bottom + $mac_band_top}] \
    [expr {$core_left + $west_band}] $core_top
guide_region southeast_block $members(southeast_block) [expr {$stack_west - $side_channel}] $core_bottom \
    $core_right [expr {[lindex $buffer_rows 0] - $row_channel}]
