# SPARE GROUPS
# One group of spare gates to each tile of a 15 x 10 grid over the core, which makes the tiles about 211 um square.
# A metal-only change then finds a group within about half a tile of any logic, for about 1.5% of the
# standard-cell area. The groups go in after the chains are stitched, so no chain reaches them, and are locked
# before the last global placement, which then places the logic round them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_pitch 211.3
set spare_columns [expr {max(1, round([microns [$core dx]] / $spare_pitch))}]
set spare_rows [expr {max(1, round([microns [$core dy]] / $spare_pitch))}]

# Members from west to east. The flop has an asynchronous reset, since most of the block's registers do. The tie
# cell stands in the middle with a free site on each side, since conb_1 beside some cells breaks npc.2.
set spare_members {
    inv0  sky130_fd_sc_hd__inv_2
    nand0 sky130_fd_sc_hd__nand2_2
    nor0  sky130_fd_sc_hd__nor2_2
    mux0  sky130_fd_sc_hd__mux2_2
    tie   sky130_fd_sc_hd__conb_1
    flop0 sky130_fd_sc_hd__sdfrtp_1
    buf0  sky130_fd_sc_hd__buf_4
    nor1  sky130_fd_sc_hd__nor2_2
    nand1 sky130_fd_sc_hd__nand2_2
    inv1  sky130_fd_sc_hd__inv_2
}
set group_length 0
foreach {function master_name} $spare_members {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name for the spare groups"
    }
    set spare_master($function) $master
    set spare_padding($function) [expr {$function eq "tie" ? $site_width : 0}]
    incr group_length [expr {[$master getWidth] + 2 * $spare_padding($function)}]
}

# FREE SITES
# Rows stop at the macros' halos, and fixed cells (the taps) are stepped over. The soft blockages over the channels
# between macros do not keep spares out, since repair buffers for the macro pins end up there too.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}

proc taken {y x1 x2} {
    if {![info exists ::occupied($y)]} {
        return 0
    }
    foreach span $::occupied($y) {
        if {[lindex $span 0] < $x2 && $x1 < [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

# Each member goes on the first free sites at or after the last one's end; the group fails if it runs past the span.
proc fit_group {y start end} {
    set x $start
    set places {}
    foreach {function master_name} $::spare_members {
        set width [expr {[$::spare_master($function) getWidth] + 2 * $::spare_padding($function)}]
        while {[taken $y $x [expr {$x + $width}]]} {
            incr x $::site_width
        }
        if {$x + $width > $end} {
            return {}
        }
        lappend places $function [expr {$x + $::spare_padding($function)}]
        incr x $width
    }
    return $places
}

# GROUPS
# Each group goes on the free stretch of row nearest its tile's centre, within the tile, and starts further west
# where taps push it past the row's end; a tile that lies wholly under macros and their halos gets none.
set tile_width [expr {[$core dx] / double($spare_columns)}]
set tile_height [expr {[$core dy] / double($spare_rows)}]
set spare_cells {}
set tie_nets {}
set spare_area 0.0
set groups 0
set empty_tiles {}
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set tile_x1 [expr {[$core xMin] + round($column * $tile_width)}]
        set tile_x2 [expr {[$core xMin] + round(($column + 1) * $tile_width)}]
        set tile_y1 [expr {[$core yMin] + round($row * $tile_height)}]
        set tile_y2 [expr {[$core yMin] + round(($row + 1) * $tile_height)}]
        set centre_x [expr {($tile_x1 + $tile_x2) / 2}]
        set centre_y [expr {($tile_y1 + $tile_y2) / 2}]

        set candidates {}
        foreach site_row [$block getRows] {
            set box [$site_row getBBox]
            if {[$box yMin] < $tile_y1 || [$box yMax] > $tile_y2 || [$box xMax] <= $tile_x1 || [$box xMin] >= $tile_x2} {
                continue
            }
            set origin [$box xMin]
            set west [expr {max($origin, $tile_x1)}]
            set east [expr {min([$box xMax], $tile_x2)}]
            set first [expr {int(ceil(($west - $origin) / double($site_width)))}]
            set last [expr {int(floor(($east - $group_length - $origin) / double($site_width)))}]
            if {$last < $first} {
                continue
            }
            set wanted [expr {round(($centre_x - $group_length / 2 - $origin) / double($site_width))}]
            set start [expr {$origin + min(max($wanted, $first), $last) * $site_width}]
            set distance [expr {abs($start + $group_length / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
            lappend candidates [list $distance $site_row $west $start $east]
        }

        set places {}
        foreach candidate [lsort -integer -index 0 $candidates] {
            lassign $candidate distance site_row west start east
            for {set begin $start} {$begin >= $west} {incr begin -$site_width} {
                set places [fit_group [[$site_row getBBox] yMin] $begin $east]
                if {[llength $places]} {
                    break
                }
            }
            if {[llength $places]} {
                break
            }
        }
        if {![llength $places]} {
            lappend empty_tiles "${row}_$column"
            continue
        }

        set prefix spare_${row}_$column
        set low [odb::dbNet_create $block ${prefix}_low]
        set high [odb::dbNet_create $block ${prefix}_high]
        lappend tie_nets ${prefix}_low ${prefix}_high
        set y [[$site_row getBBox] yMin]
        foreach {function x} $places {
            set name [expr {$function eq "tie" ? "${prefix}_tie" : "${prefix}_$function"}]
            set master $spare_master($function)
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$site_row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lappend occupied($y) [list [expr {$x - $spare_padding($function)}] \
                                       [expr {$x + [$master getWidth] + $spare_padding($function)}]]
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            if {$function eq "tie"} {
                [$inst findITerm LO] connect $low
                [$inst findITerm HI] connect $high
            } else {
                # inputs low, RESET_B high
                foreach iterm [$inst getITerms] {
                    if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} {
                        $iterm connect [expr {[[$iterm getMTerm] getName] eq "RESET_B" ? $high : $low}]
                    }
                }
            }
            lappend spare_cells $name
        }
        incr groups
    }
}
global_connect

# Repair and the tree builder leave the cells and the tie nets alone. A dont_touch flop on a clock net stops the tree
# builder, but with its clock tied low the spare flop is no sink of any tree.
set_dont_touch [get_cells $spare_cells]
set_dont_touch [get_nets $tie_nets]

puts [format "spare groups: %d of %d tiles (%d x %d, %.1f x %.1f um), %d cells, %.1f um2" $groups \
    [expr {$spare_rows * $spare_columns}] $spare_columns $spare_rows [microns [expr {round($tile_width)}]] \
    [microns [expr {round($tile_height)}]] [expr {$groups * [llength $spare_members] / 2}] $spare_area]
if {[llength $empty_tiles]} {
    puts "spare groups: no room in tiles [join $empty_tiles {, }]"
}
