# LIBRARIES AND DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set failures 0

proc verdict {name findings} {
    global failures
    foreach finding $findings {
        puts "FINDING $name: $finding"
    }
    if {[llength $findings]} {
        incr failures
        puts "CHECK $name FAIL"
    } else {
        puts "CHECK $name PASS"
    }
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc number {text} {
    return [string map {, ""} $text]
}

# SETTINGS AND SPECIFICATION
# Release 2.1's outline is checked against the specification's floorplan section, the compact outline against the
# section of its own, each with the floorplan scripts and the Makefile settings that build it.
foreach name {OUTLINE FLOORPLAN_SCRIPTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set outline $::env(OUTLINE)
if {$outline ni {full compact}} {
    error "OUTLINE is full or compact, not $outline"
}
set makefile [read_text $::env(FLOW_MAKEFILE)]
set specification [read_text $::env(SPECIFICATION)]
set macro_path $::env(FLOORPLAN_SCRIPTS)/macros.tcl
set macro_script [read_text $macro_path]
set floorplan_script [read_text flow/floorplan.tcl]

proc setting {text pattern what} {
    if {![regexp -- $pattern $text -> value]} {
        error "can't find $what"
    }
    return $value
}

# The text of a section, from its title to the next title of the same level.
proc section {text title} {
    if {![regexp -indices -- "\n$title\n-+\n" $text match]} {
        error "can't find the section '$title' in the specification"
    }
    set start [lindex $match 1]
    if {[regexp -indices -start $start -- {\n[^\n]+\n-{3,}\n} $text next]} {
        return [string range $text $start [lindex $next 0]]
    }
    return [string range $text $start end]
}

# The lines that the Makefile sets for one outline, inside its ifeq blocks.
proc outline_settings {text outline} {
    set lines ""
    foreach {match body} [regexp -all -inline -- "\nifeq \\(\\\$\\(OUTLINE\\),$outline\\)\n(.*?)\n(?:else|endif)" $text] {
        append lines $body "\n"
    }
    return $lines
}

set chain_count [setting $makefile {SCAN_CHAINS\s*:?=\s*(\d+)} "SCAN_CHAINS in the Makefile"]
set specified_chains [setting $specification {the (\d+) chains} "the chain count in the specification"]
set macro_orientation [setting $macro_script {set macro_orientation (\w+)} "macro_orientation in $macro_path"]
set halo [setting $floorplan_script {-halo_width_x (\d+(?:\.\d+)?)} "the tap halo in flow/floorplan.tcl"]
set side_channel [setting $macro_script {set side_channel ([0-9.]+)} "side_channel in $macro_path"]
set row_channel [setting $macro_script {set row_channel ([0-9.]+)} "row_channel in $macro_path"]
set column_channel [setting $macro_script {set column_channel ([0-9.]+)} "column_channel in $macro_path"]
if {$outline eq "full"} {
    set target_utilization [setting $makefile {CORE_UTILIZATION\s*:?=\s*([0-9.]+)} "CORE_UTILIZATION in the Makefile"]
    set specified_utilization [setting $specification {at (\d+)% utilization} "the utilization in the specification"]
    if {![regexp {core of about [0-9.]+ mm2,\s+([\d,]+) x ([\d,]+) um} $specification -> planned_width planned_height]} {
        error "can't find the planned core size in the specification"
    }
    set floorplan_text $specification
    set column_name {centre column}
} else {
    set target_utilization [setting [outline_settings $makefile compact] {CORE_UTILIZATION\s*[:?]?=\s*([0-9.]+)} \
        "CORE_UTILIZATION in the Makefile's compact settings"]
    set floorplan_text [section $specification "Floorplan of the compact outline"]
    set specified_utilization [setting $floorplan_text {at ([0-9.]+)% utilization} "the utilization in the compact floorplan section"]
    if {![regexp {core is\s+([\d,.]+)\s+x\s+([\d,.]+)\s+um} $floorplan_text -> planned_width planned_height]} {
        error "can't find the core size in the compact floorplan section"
    }
    set column_name {table macros}
}
set planned_width [number $planned_width]
set planned_height [number $planned_height]

# Region rows of the floorplan table: name, then the x and y ranges in um.
proc table_rows {text caption} {
    set start [string first $caption $text]
    if {$start < 0} {
        error "can't find the table '$caption' in the specification"
    }
    set start [string first "list-table::" $text $start]
    set rows {}
    set row {}
    foreach line [lrange [split [string range $text $start end] "\n"] 1 end] {
        if {[regexp {^\S} $line]} {
            break
        }
        if {[regexp {^\s+\* - (.*)$} $line -> cell]} {
            if {[llength $row]} {
                lappend rows $row
            }
            set row [list [string trim $cell]]
        } elseif {[regexp {^\s+- (.*)$} $line -> cell]} {
            lappend row [string trim $cell]
        } elseif {[llength $row] && [string trim $line] ne "" && ![regexp {^\s+:} $line]} {
            lset row end "[lindex $row end] [string trim $line]"
        }
    }
    if {[llength $row]} {
        lappend rows $row
    }
    return [lrange $rows 1 end]
}

foreach row [table_rows $floorplan_text {list-table:: Regions}] {
    lassign $row name x_range y_range
    if {![regexp {([\d,]+) to ([\d,]+)} $x_range -> x_low x_high] || ![regexp {([\d,]+) to ([\d,]+)} $y_range -> y_low y_high]} {
        error "can't read the region '$name' in the specification"
    }
    set region($name) [list [number $x_low] [number $x_high] [number $y_low] [number $y_high]]
}
foreach name [list $column_name buffer] {
    if {![info exists region($name)]} {
        error "the specification's floorplan table has no region '$name'"
    }
}

# GEOMETRY
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_left}]
set core_height [expr {[microns [$core yMax]] - $core_bottom}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# UTILIZATION
# Cells and macros over the core at the floorplan stage, taps aside, as the flow sized it. The rows and sites round
# the core up, so the figure may only fall below the target, by at most one point.
set utilization_tolerance 1.0
set findings {}
set cell_area 0.0
set macro_area 0.0
set components 0
set floorplan_def [open $::env(FLOORPLAN_DEF)]
set in_components 0
while {[gets $floorplan_def line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} {
        set in_components 1
        continue
    }
    if {[regexp {^END COMPONENTS} $line]} {
        break
    }
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        incr components
        if {[string match "*tapvpwrvgnd*" $master_name]} {
            continue
        }
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "the floorplan DEF uses $master_name, which no LEF holds"
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
    }
}
close $floorplan_def
if {$components == 0} {
    error "no component in $::env(FLOORPLAN_DEF)"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set target [expr {100.0 * $target_utilization}]
set target_text [format [expr {$outline eq "full" ? "%.0f" : "%.1f"}] $target]
puts [format "utilization at the floorplan %.2f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um), target %s%%" \
    $utilization $cell_area $macro_area $core_width $core_height $target_text]
if {abs($target - $specified_utilization) > 0.01} {
    lappend findings "the flow's CORE_UTILIZATION $target_utilization differs from the specification's $specified_utilization%"
}
if {$utilization > $target + 0.05 || $utilization < $target - $utilization_tolerance} {
    lappend findings [format "%.2f%% is outside %.1f%% to %s%%" $utilization [expr {$target - $utilization_tolerance}] $target_text]
}
verdict utilization $findings

# MACROS
# The regions of the table are scaled from the planned core to the built one, which is derived again from
# synthesis. Each bound may be missed by 1% of the core's size, since the table gives several of them as 'about'.
# The compact outline's table gives the placed coordinates of its frozen core to the micron, so there a bound may
# be missed by 1 um.
set findings {}
set scale_x [expr {$core_width / $planned_width}]
set scale_y [expr {$core_height / $planned_height}]
if {$outline eq "full"} {
    set tolerance_x [expr {0.01 * $core_width}]
    set tolerance_y [expr {0.01 * $core_height}]
} else {
    set tolerance_x 1.0
    set tolerance_y 1.0
}
set buffer_macros {}
set column_macros {}
foreach macro $macros {
    set master [[$macro getMaster] getName]
    if {[string match "*32x512*" $master]} {
        lappend buffer_macros $macro
        set macro_region($macro) buffer
    } elseif {[string match "*32x256*" $master]} {
        lappend column_macros $macro
        set macro_region($macro) $column_name
    } else {
        lappend findings "[$macro getName] is a $master, which the floorplan has no place for"
    }
}
if {[llength $buffer_macros] != 6 || [llength $column_macros] != 3} {
    lappend findings "expected 6 buffer and 3 [string map {" " -} $column_name] macros, found [llength $buffer_macros] and [llength $column_macros]"
}
foreach macro $macros {
    if {![info exists macro_region($macro)]} {
        continue
    }
    set name [$macro getName]
    if {[$macro getOrient] ne $macro_orientation} {
        lappend findings "$name is placed [$macro getOrient], the flow sets $macro_orientation"
    }
    lassign [box_microns [$macro getBBox]] x1 y1 x2 y2
    set x1 [expr {$x1 - $core_left}]
    set x2 [expr {$x2 - $core_left}]
    set y1 [expr {$y1 - $core_bottom}]
    set y2 [expr {$y2 - $core_bottom}]
    lassign $region($macro_region($macro)) region_x1 region_x2 region_y1 region_y2
    set limit_x1 [expr {$region_x1 * $scale_x - $tolerance_x}]
    set limit_x2 [expr {$region_x2 * $scale_x + $tolerance_x}]
    set limit_y1 [expr {$region_y1 * $scale_y - $tolerance_y}]
    set limit_y2 [expr {$region_y2 * $scale_y + $tolerance_y}]
    puts [format "%-40s %s  x %7.1f to %7.1f (region %7.1f to %7.1f)  y %7.1f to %7.1f (region %7.1f to %7.1f)" \
        $name [$macro getOrient] $x1 $x2 $limit_x1 $limit_x2 $y1 $y2 $limit_y1 $limit_y2]
    if {$x1 < $limit_x1 || $x2 > $limit_x2 || $y1 < $limit_y1 || $y2 > $limit_y2} {
        lappend findings [format "%s (x %.1f to %.1f, y %.1f to %.1f in the core) is outside the %s region" \
            $name $x1 $x2 $y1 $y2 $macro_region($macro)]
    }
}
verdict macro_regions $findings

# CHANNELS AND KEEP-OUTS
# Facing macros keep the flow's channels between them. The flow snaps each macro's top edge down to a 6.9 um
# grid, so a channel may come out narrower by up to one grid step.
set snap 6.9
set findings {}
proc facing_gap {first second} {
    lassign [box_microns [$first getBBox]] ax1 ay1 ax2 ay2
    lassign [box_microns [$second getBBox]] bx1 by1 bx2 by2
    set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$overlap_x > 0} {
        return [list vertical [expr {max($by1 - $ay2, $ay1 - $by2)}]]
    }
    if {$overlap_y > 0} {
        return [list horizontal [expr {max($bx1 - $ax2, $ax1 - $bx2)}]]
    }
    return {}
}
foreach {group vertical_channel horizontal_channel} [list $buffer_macros $row_channel $side_channel $column_macros $column_channel $column_channel] {
    foreach first $group {
        foreach second $group {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            set facing [facing_gap $first $second]
            if {![llength $facing]} {
                continue
            }
            lassign $facing direction gap
            set channel [expr {$direction eq "vertical" ? $vertical_channel : $horizontal_channel}]
            if {$gap < $channel - $snap} {
                lappend findings [format "%s and %s are %.1f um apart, the channel is %.0f um" [$first getName] [$second getName] $gap $channel]
            }
        }
    }
}

# No standard cell lies within the tap halo of a macro.
set halo_dbu [ord::microns_to_dbu $halo]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo_dbu && [$box xMin] < [$keep_out xMax] + $halo_dbu &&
            [$box yMax] > [$keep_out yMin] - $halo_dbu && [$box yMin] < [$keep_out yMax] + $halo_dbu} {
            if {$intruders < 5} {
                lappend findings "[$inst getName] lies within $halo um of [$macro getName]"
            }
            incr intruders
        }
    }
}
if {$intruders > 5} {
    lappend findings "[expr {$intruders - 5}] more cells lie within a macro's halo"
}
verdict channels_and_halos $findings

# SOFT BLOCKAGES
# Each channel between bank rows of the buffer is at least 80% covered by soft blockages; the flow leaves the west
# mouth open for the write steering and the read registers.
set findings {}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_microns [$blockage getBBox]]
    }
}
# Blockages may overlap one another (the compact outline's row-channel and column blockages cross), so the area
# is that of their union within the box, summed over the cells of a grid cut at every clipped edge.
proc covered_area {box boxes} {
    lassign $box x1 y1 x2 y2
    set clipped {}
    set xs [list $x1 $x2]
    set ys [list $y1 $y2]
    foreach other $boxes {
        lassign $other ox1 oy1 ox2 oy2
        set cx1 [expr {max($x1, $ox1)}]
        set cy1 [expr {max($y1, $oy1)}]
        set cx2 [expr {min($x2, $ox2)}]
        set cy2 [expr {min($y2, $oy2)}]
        if {$cx2 > $cx1 && $cy2 > $cy1} {
            lappend clipped [list $cx1 $cy1 $cx2 $cy2]
            lappend xs $cx1 $cx2
            lappend ys $cy1 $cy2
        }
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
        foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
            set mid_x [expr {($left + $right) / 2}]
            set mid_y [expr {($bottom + $top) / 2}]
            foreach other $clipped {
                lassign $other cx1 cy1 cx2 cy2
                if {$mid_x > $cx1 && $mid_x < $cx2 && $mid_y > $cy1 && $mid_y < $cy2} {
                    set area [expr {$area + ($right - $left) * ($top - $bottom)}]
                    break
                }
            }
        }
    }
    return $area
}
set channels 0
foreach lower $buffer_macros {
    lassign [box_microns [$lower getBBox]] lx1 ly1 lx2 ly2
    set above {}
    foreach upper $buffer_macros {
        lassign [box_microns [$upper getBBox]] ux1 uy1 ux2 uy2
        if {$uy1 >= $ly2 && min($lx2, $ux2) > max($lx1, $ux1) && ($above eq "" || $uy1 < [lindex $above 1])} {
            set above [list $upper $uy1 [expr {max($lx1, $ux1)}] [expr {min($lx2, $ux2)}]]
        }
    }
    if {$above eq ""} {
        continue
    }
    lassign $above upper top x1 x2
    set channel [list $x1 $ly2 $x2 $top]
    set coverage [expr {[covered_area $channel $soft] / (($x2 - $x1) * ($top - $ly2))}]
    puts [format "channel above %-34s %.0f%% under soft blockages" [$lower getName] [expr {100 * $coverage}]]
    if {$coverage < 0.8} {
        lappend findings [format "the channel between %s and %s is %.0f%% covered" [$lower getName] [$upper getName] [expr {100 * $coverage}]]
    }
    incr channels
}
if {$channels != 4} {
    lappend findings "expected 4 channels between bank rows (two columns), found $channels"
}
verdict soft_blockages $findings

# PIN SIDES
# The table of pin sides gives each group's edge and count; the patterns name the ports of each row.
set findings {}
set pin_rows [table_rows $floorplan_text "Pin sides"]
if {![regexp {within ([\d,]+) um of the corner} [join $pin_rows] -> corner_reach]} {
    error "can't find the RMII distance from the corner in the pin table"
}
set corner_reach [number $corner_reach]
array set row_ports {
    rmii {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*] rmii_txd[*] rmii_tx_en[*]}
    sideband {phy_*}
    east {host_* s_axi_* irq}
    south {wake_in wake_out test_mode scan_en scan_in[*] scan_out[*]}
    corner {core_clk axi_clk rmii_ref aon_clk scan_clk *_rst_n}
}
set row_keys {{west, south part} rmii {west, north part} sideband {east, south of the buffer} east south south {southwest corner} corner}
foreach row $pin_rows {
    lassign $row edge pins count
    set key ""
    foreach {prefix candidate} $row_keys {
        if {[string match "$prefix*" $edge]} {
            set key $candidate
        }
    }
    if {$key eq ""} {
        error "the pin table has a row '$edge' that the check does not know"
    }
    set row_count($key) [number $count]
    set row_edge($key) $edge
}

set die_x1 [microns [$die xMin]]
set die_y1 [microns [$die yMin]]
set die_x2 [microns [$die xMax]]
set die_y2 [microns [$die yMax]]
set buffer_bottom $die_y2
foreach macro $buffer_macros {
    set buffer_bottom [expr {min($buffer_bottom, [microns [[$macro getBBox] yMin]])}]
}

# The compact outline's east pins run on north of the buffer's bottom along its east channel, as far as the pin
# table gives.
set east_limit $buffer_bottom
set east_limit_text "below the buffer"
if {$outline eq "compact"} {
    if {![info exists row_edge(east)] || ![regexp {up to ([\d,]+) um from the south edge} $row_edge(east) -> east_reach]} {
        error "the compact pin table's east row gives no reach from the south edge"
    }
    set east_limit [expr {$die_y1 + [number $east_reach]}]
    set east_limit_text "within [number $east_reach] um of the south edge"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend findings "$name has no pin"
        continue
    }
    lassign [box_microns [lindex [[lindex $pins 0] getBoxes] 0]] x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set edge [expr {$x1 <= $die_x1 ? "west" : $x2 >= $die_x2 ? "east" : $y1 <= $die_y1 ? "south" : $y2 >= $die_y2 ? "north" : "inside"}]
    set pin_edge($name) $edge
    set pin_y($name) $y
    set key ""
    foreach candidate [array names row_ports] {
        foreach pattern $row_ports($candidate) {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                set key $candidate
            }
        }
    }
    if {$key eq ""} {
        lappend findings "$name belongs to no row of the pin table"
        continue
    }
    lappend members($key) $name
    set corner_distance [expr {$edge eq "west" ? $y - $die_y1 : $x - $die_x1}]
    switch $key {
        rmii {
            if {$edge ne "west" || $corner_distance > $corner_reach} {
                lappend findings [format "%s is on the %s edge %.0f um from the southwest corner, not west within %.0f um" $name $edge $corner_distance $corner_reach]
            }
        }
        sideband {
            if {$edge ne "west"} {
                lappend findings "$name is on the $edge edge, not west"
            }
        }
        east {
            if {$edge ne "east" || $y2 > $east_limit} {
                lappend findings [format "%s is on the %s edge at y %.0f um, not east %s (%.0f um)" $name $edge $y $east_limit_text $east_limit]
            }
        }
        south {
            if {$edge ne "south"} {
                lappend findings "$name is on the $edge edge, not south"
            } elseif {![string match wake_* $name] && $corner_distance > $corner_reach} {
                lappend findings [format "%s is %.0f um from the southwest corner, more than %.0f um" $name $corner_distance $corner_reach]
            }
        }
        corner {
            if {$edge ni {west south} || $corner_distance > $corner_reach} {
                lappend findings [format "%s is on the %s edge %.0f um from the southwest corner" $name $edge $corner_distance]
            }
        }
    }
}
set rmii_top $die_y1
foreach name $members(rmii) {
    set rmii_top [expr {max($rmii_top, $pin_y($name))}]
}
foreach name $members(sideband) {
    if {$pin_y($name) <= $rmii_top} {
        lappend findings [format "%s (y %.0f um) is not north of the RMII pins (up to %.0f um)" $name $pin_y($name) $rmii_top]
    }
}
foreach key [array names row_ports] {
    set found [expr {[info exists members($key)] ? [llength $members($key)] : 0}]
    if {$found != $row_count($key)} {
        lappend findings "the pin table counts $row_count($key) pins in the $key row, the design has $found"
    }
}
verdict pin_sides $findings

# ROUTING LAYERS
# Every routing layer range that the flow sets stays at met4 or below, and no signal wire of the DEF is above it.
set findings {}
set ranges 0
foreach script [lsort -unique [concat [glob flow/*.tcl] [glob $::env(FLOORPLAN_SCRIPTS)/*.tcl]]] {
    foreach line [regexp -all -inline -line {set_routing_layers.*$} [read_text $script]] {
        foreach {match option low high} [regexp -all -inline -- {-(signal|clock)\s+(\w+)-(\w+)} $line] {
            incr ranges
            if {$high ni {met1 met2 met3 met4}} {
                lappend findings "$script routes $option nets up to $high"
            }
        }
    }
    foreach {match layer} [regexp -all -inline {MAX_ROUTING_LAYER\s*:?=?\s*(\w+)} [read_text $script]] {
        incr ranges
        if {$layer ni {met1 met2 met3 met4}} {
            lappend findings "$script sets MAX_ROUTING_LAYER $layer"
        }
    }
}
if {$ranges == 0} {
    lappend findings "no routing layer range is set in flow/ or $::env(FLOORPLAN_SCRIPTS)/"
}
set placed_def [open $::env(PLACED_DEF)]
set in_nets 0
set high_wires {}
while {[gets $placed_def line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> net_name]} {
        set current_net $net_name
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW) met5 } $line]} {
        lappend high_wires $current_net
    }
}
close $placed_def
set high_wires [lsort -unique $high_wires]
if {[llength $high_wires]} {
    lappend findings "[llength $high_wires] signal nets have met5 wires, such as [lindex $high_wires 0]"
}
verdict routing_layers $findings

# SCAN CHAINS
# Each scan_in reaches a scan flop's SCD through buffers and inverters, and each scan_out is driven from a register's
# Q through them, not from a tie cell. The polarity is left to the shift simulation. Repair may string a dozen
# buffers and inverters on a chain's end, so up to 40 are followed.
set findings {}
if {$chain_count != $specified_chains} {
    lappend findings "the flow builds $chain_count chains, the specification $specified_chains"
}
proc buffer_like {inst} {
    return [regexp {__(buf|bufbuf|bufinv|clkbuf|dlygate\w*|dlymetal\w*|inv|clkinv|clkinvlp)_\d+$} [[$inst getMaster] getName]]
}

proc buffer_output {inst} {
    foreach pin {X Y} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}
proc reaches_scan_data {net depth} {
    if {$depth > 40} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD"} {
            return 1
        }
        if {[$iterm isInputSignal] && [buffer_like $inst]} {
            set out [buffer_output $inst]
            if {$out ne "NULL" && [reaches_scan_data $out [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}
proc driven_by_register {net depth} {
    if {$depth > 40} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL" || [regexp {__dl[xr][tb][np]_} $master]} {
            return 1
        }
        if {[buffer_like $inst]} {
            set in [[$inst findITerm A] getNet]
            return [expr {$in ne "NULL" && [driven_by_register $in [expr {$depth + 1}]]}]
        }
        return 0
    }
    return 0
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach {port test} [list "scan_in\[$chain\]" reaches_scan_data "scan_out\[$chain\]" driven_by_register] {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend findings "$port is missing or unconnected"
        } elseif {![$test [$bterm getNet] 0]} {
            lappend findings "$port is not on a stitched chain"
        }
    }
}
verdict scan_chains $findings

if {$failures} {
    puts "FLOORPLAN CHECK FAIL: $failures checks failed"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
