# GUIDE REGIONS
# Registers are held to the regions of the plan's data flow: rmii_ref registers in the south of the west band beside
# the RMII pins, aon_clk registers in its north beside the sideband pins, and the host port and the axi_clk registers
# in the southeast block beside their pins, under the buffer stack. Left free, the placer pulls the MAC FIFO entries
# towards the ingress in the centre, which stretches the rmii_ref tree over half the die and puts the RMII input hold
# at risk, and it takes the host port away from its pins. The core halves of the MAC FIFOs go into the band too, so
# that only the 72-bit read and write words of each FIFO cross to the core logic, not its four entries: with the
# entries left free, 3,600 nets crossed the centre column. The regions bind only these registers; their logic
# follows them, and other cells may still use the regions.
set west_band 700.0
set mac_band_top 1300.0

set members(rmii_band) {}
set members(aon_band) {}
set members(southeast_block) {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [lindex [clock_domain $inst] 0]
    if {$clock eq "rmii_ref" || [string match "gen_mac*" [$inst getName]]} {
        lappend members(rmii_band) $inst
    } elseif {$clock eq "aon_clk"} {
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

guide_region rmii_band $members(rmii_band) $core_left $core_bottom \
    [expr {$core_left + $west_band}] [expr {$core_bottom + $mac_band_top}]
guide_region aon_band $members(aon_band) $core_left [expr {$core_bottom + $mac_band_top}] \
    [expr {$core_left + $west_band}] $core_top
guide_region southeast_block $members(southeast_block) [expr {$stack_west - $side_channel}] $core_bottom \
    $core_right [expr {[lindex $buffer_rows 0] - $row_channel}]
