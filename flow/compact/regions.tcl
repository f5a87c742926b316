# GUIDE REGIONS
# The MAC registers, both sides of their FIFOs included, are held to the block in the southwest, so that every
# rmii_ref sink stays within reach of the clock pin. The aon_clk registers go to the band between the MAC block and
# the table macros beside the sideband pins, and the host port and the axi_clk registers to the band south of the
# buffer stack beside their pins.
set members(mac_block) {}
set members(aon_band) {}
set members(southeast_block) {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [lindex [clock_domain $inst] 0]
    if {[string match "gen_mac*" [$inst getName]] && ($::env(MAC_BLOCK_MEMBERS) eq "all" || $clock eq "rmii_ref")} {
        lappend members(mac_block) $inst
    } elseif {$clock eq "aon_clk"} {
        lappend members(aon_band) $inst
    } elseif {$clock eq "axi_clk" || [string match "u_host_port.*" [$inst getName]]} {
        lappend members(southeast_block) $inst
    }
}

# A region is closed to every cell outside its group, so the combinational cells that only members drive, or that
# drive only members, join the group too. Without them the MAC logic was placed outside its block and the wire length
# doubled; without the read multiplexers every FIFO entry's word crossed the block's east face.
proc is_logic {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE] eq "NULL"
        && ![string match "*conb*" [$master getName]]}]
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq $direction && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc absorb_cones {members} {
    set member [dict create]
    foreach inst $members {
        dict set member [$inst getName] 1
    }
    set queue $members
    while {[llength $queue]} {
        set inst [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        set neighbours {}
        foreach iterm [signal_iterms $inst INPUT] {
            set driver [driver_of [$iterm getNet]]
            if {$driver ne "NULL"} {
                lappend neighbours [$driver getInst]
            }
        }
        foreach iterm [signal_iterms $inst OUTPUT] {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getIoType] eq "INPUT"} {
                    lappend neighbours [$load getInst]
                }
            }
        }
        foreach neighbour $neighbours {
            if {[dict exists $member [$neighbour getName]] || ![is_logic $neighbour]} {
                continue
            }
            set fed 1
            foreach iterm [signal_iterms $neighbour INPUT] {
                set net [$iterm getNet]
                set driver [driver_of $net]
                if {[llength [$net getBTerms]] || ($driver ne "NULL" && ![dict exists $member [[$driver getInst] getName]])} {
                    set fed 0
                    break
                }
            }
            set feeding 1
            foreach iterm [signal_iterms $neighbour OUTPUT] {
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} {
                    set feeding 0
                }
                foreach load [$net getITerms] {
                    if {[$load getIoType] eq "INPUT" && ![dict exists $member [[$load getInst] getName]]} {
                        set feeding 0
                        break
                    }
                }
            }
            if {$fed || $feeding} {
                dict set member [$neighbour getName] 1
                lappend members $neighbour
                lappend queue $neighbour
            }
        }
    }
    return $members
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
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    puts [format "region %s: %d cells, %.0f um2, %.1f%% of x %.1f to %.1f, y %.1f to %.1f um" $name [llength $members] \
        $area [expr {100 * $area / (($x2 - $x1) * ($y2 - $y1))}] $x1 $x2 $y1 $y2]
}

foreach name {mac_block aon_band southeast_block} {
    set members($name) [absorb_cones $members($name)]
}

set mac_right [expr {$core_left + $::env(MAC_BLOCK_WIDTH)}]
guide_region mac_block $members(mac_block) $core_left $core_bottom $mac_right $mac_top
guide_region aon_band $members(aon_band) $core_left $mac_top [expr {$table_west + $column_width}] \
    [expr {$tables_south - 10}]
guide_region southeast_block $members(southeast_block) [expr {$stack_west - $side_channel}] $core_bottom \
    $core_right [expr {[lindex $buffer_rows 0] - $row_channel}]
