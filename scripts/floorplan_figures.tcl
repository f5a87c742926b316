# LIBRARIES AND DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set die [$block getDieArea]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" [microns [$die dx]] [microns [$die dy]] \
    $core_width $core_height $core_left $core_bottom]

proc core_box {box} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $::core_left}] [expr {$y1 - $::core_bottom}] [expr {$x2 - $::core_left}] [expr {$y2 - $::core_bottom}]]
}

proc centre {box} {
    lassign $box x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

proc short_name {name} {
    regsub {\.macro$} [string map {\\ ""} $name] "" name
    regsub {^u_[a-z_]+\.} $name "" name
    return $name
}

# FLOORPLAN DEF
# Placement releases the guide regions, so the regions, their groups and the instances of the floorplan stage are
# read from the floorplan DEF.
set def_file [open $::env(FLOORPLAN_DEF)]
set section ""
set entry ""
set original [dict create]
while {[gets $def_file line] >= 0} {
    if {[regexp {^(COMPONENTS|REGIONS|GROUPS) } $line -> section]} {
        continue
    }
    if {[regexp {^END (COMPONENTS|REGIONS|GROUPS)} $line]} {
        set section ""
        continue
    }
    switch $section {
        COMPONENTS {
            if {[regexp {^\s*-\s+(\S+)\s} $line -> name]} {
                dict set original $name 1
            }
        }
        REGIONS {
            if {[regexp {^\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name x1 y1 x2 y2]} {
                set region($name) [list [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
            }
        }
        GROUPS {
            append entry " $line"
            if {[string match "*;*" $line]} {
                set words [regexp -all -inline {\S+} [lindex [split $entry "+;"] 0]]
                set group_members([lindex $words 1]) [lrange $words 2 end]
                set entry ""
            }
        }
    }
}
close $def_file

# REGIONS AND MACROS
puts "\nREGIONS (core coordinates, um)"
foreach name [lsort [array names region]] {
    lassign [core_box $region($name)] x1 y1 x2 y2
    set count [expr {[info exists group_members($name)] ? [llength $group_members($name)] : 0}]
    puts [format "  %-18s x %8.2f to %8.2f  y %8.2f to %8.2f  %d instances" $name $x1 $x2 $y1 $y2 $count]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set macro_box($inst) [box_microns [$inst getBBox]]
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
puts "\nMACROS (core coordinates, um)"
foreach macro $macros {
    lassign [core_box $macro_box($macro)] x1 y1 x2 y2
    puts [format "  %-34s %s x %8.2f to %8.2f  y %8.2f to %8.2f" [short_name [$macro getName]] [$macro getOrient] $x1 $x2 $y1 $y2]
}

# TRACKS
# Supply across a span is the count of preferred-direction tracks of the signal layers that no power strap or rail
# covers, a strap taking the tracks within half a pitch of its edges. The via stacks down to the rails are left
# out, since a wire steps round them.
set signal_layers {met1 met2 met3 met4}
foreach layer_name $signal_layers {
    set straps($layer_name) {}
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer_name [[$wire getTechLayer] getName]
            lappend strap_wires($layer_name,[$net getName]) [box_microns $wire]
            if {$layer_name in $signal_layers && max([$wire getDX], [$wire getDY]) > [ord::microns_to_dbu 20]} {
                lappend straps($layer_name) [box_microns $wire]
            }
        }
    }
}

proc tracks {layer_name low high along_low along_high} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set half_pitch [expr {[microns [$layer getPitch]] / 2}]
    set covers {}
    foreach box $::straps($layer_name) {
        lassign $box x1 y1 x2 y2
        lassign [expr {$vertical ? [list $x1 $x2 $y1 $y2] : [list $y1 $y2 $x1 $x2]}] across_low across_high start end
        if {$end > $along_low && $start < $along_high && $across_high + $half_pitch > $low && $across_low - $half_pitch < $high} {
            lappend covers [list [expr {$across_low - $half_pitch}] [expr {$across_high + $half_pitch}]]
        }
    }
    set count 0
    foreach position $positions {
        set position [microns $position]
        if {$position < $low || $position > $high} {
            continue
        }
        set blocked 0
        foreach cover $covers {
            if {$position > [lindex $cover 0] && $position < [lindex $cover 1]} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            incr count
        }
    }
    return $count
}

proc layer_tracks {direction low high along_low along_high} {
    set counts {}
    foreach layer_name $::signal_layers {
        set layer [$::tech findLayer $layer_name]
        if {[string tolower [$layer getDirection]] eq $direction} {
            lappend counts "[tracks $layer_name $low $high $along_low $along_high] $layer_name"
        }
    }
    return [join $counts " + "]
}

# BUFFERED NETS
# Buffers that placement and repair added after the floorplan stage are looked through, so that a net and its
# repair buffers count as the one net of the floorplan's netlist.
proc buffer_like {inst} {
    return [regexp {__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*)_\d+$} [[$inst getMaster] getName]]
}

proc endpoints {net} {
    set found {}
    set nets [list $net]
    set seen [dict create [$net getName] 1]
    while {[llength $nets]} {
        set current [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach bterm [$current getBTerms] {
            lappend found $bterm
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $::original [$inst getName]] || ![buffer_like $inst]} {
                lappend found $iterm
                continue
            }
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {[$other getSigType] eq "SIGNAL" && $other_net ne "NULL" && ![dict exists $seen [$other_net getName]]} {
                    dict set seen [$other_net getName] 1
                    lappend nets $other_net
                }
            }
        }
    }
    return [list $found [dict keys $seen]]
}

proc term_box {term} {
    if {[string match "*dbBTerm*" $term]} {
        return [box_microns [lindex [[lindex [$term getBPins] 0] getBoxes] 0]]
    }
    return [box_microns [$term getBBox]]
}

# CLOCK SINKS
# Each domain is traced from its port through the clock mux, buffers, inverters and clock gates to the clock pins
# of registers, latches and SRAMs, and the distance is Manhattan from the port's pin.
set clock_nets [dict create]
proc clock_sinks {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set sinks {}
    set queue [list [list [$bterm getNet] 0]]
    while {[llength $queue]} {
        lassign [lindex $queue end] net gated
        set queue [lrange $queue 0 end-1]
        if {[dict exists $::clock_nets [$net getName]]} {
            continue
        }
        dict set ::clock_nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                lappend sinks [list $iterm macro $gated]
            } elseif {[string match "*lclkp*" [$master getName]] && $pin eq "CLK"} {
                lappend queue [list [[$inst findITerm GCLK] getNet] 1]
            } elseif {[string match "*__mux2_*" [$master getName]] && $pin in {A0 A1}} {
                lappend queue [list [[$inst findITerm X] getNet] $gated]
            } elseif {[buffer_like $inst]} {
                foreach output {X Y} {
                    set out [$inst findITerm $output]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] $gated]
                    }
                }
            } elseif {$pin in {CLK CLK_N GATE GATE_N} && ![string match "*lclkp*" [$master getName]]} {
                lappend sinks [list $iterm register $gated]
            }
        }
    }
    return $sinks
}

puts "\nFARTHEST CLOCK SINKS (Manhattan from the port's pin, um)"
foreach port {core_clk axi_clk rmii_ref aon_clk} {
    lassign [centre [term_box [$block findBTerm $port]]] port_x port_y
    array unset farthest
    set count 0
    foreach sink [clock_sinks $port] {
        lassign $sink iterm kind gated
        lassign [centre [term_box $iterm]] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        set class [expr {$kind eq "macro" ? "SRAM clock pin" : "register"}]
        set class "$class [expr {$gated ? "behind a clock gate" : "without a gate"}]"
        if {![info exists farthest($class)] || $distance > [lindex $farthest($class) 0]} {
            set farthest($class) [list $distance "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
        }
        incr count
    }
    puts [format "  %s, %d sinks, pin at (%.1f, %.1f)" $port $count $port_x $port_y]
    foreach class [lsort [array names farthest]] {
        lassign $farthest($class) distance name x y
        puts [format "    %-36s %6.0f  %s at (%.0f, %.0f)" $class $distance [string map {\\ ""} $name] \
            [expr {$x - $core_left}] [expr {$y - $core_bottom}]]
    }
}

# MAC BLOCK FACES
# Nets with pins both in the MAC block's group and outside it, by the side of the block where their outside pins
# lie: east, north, both, or only north-east of the corner (either face). Outside pins on the west and south edges
# or placed within the block's box need neither face.
puts "\nNETS LEAVING EACH GUIDE REGION"
foreach name [lsort [array names group_members]] {
    set member [dict create]
    foreach inst_name $group_members($name) {
        dict set member $inst_name 1
    }
    lassign $region($name) rx1 ry1 rx2 ry2
    set visited [dict create]
    array unset tally
    foreach class {east north both either none clock} {
        set tally($class) 0
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $visited [$net getName]]} {
            continue
        }
        lassign [endpoints $net] terms nets
        foreach reached $nets {
            dict set visited $reached 1
        }
        set inside 0
        set outside {}
        foreach term $terms {
            if {![string match "*dbBTerm*" $term] && [dict exists $member [[$term getInst] getName]]} {
                incr inside
            } else {
                lappend outside $term
            }
        }
        if {$inside == 0 || [llength $outside] == 0} {
            continue
        }
        if {[dict exists $clock_nets [$net getName]]} {
            incr tally(clock)
            continue
        }
        set east 0
        set north 0
        set north_east 0
        foreach term $outside {
            lassign [centre [term_box $term]] x y
            if {$x > $rx2 && $y > $ry2} {
                set north_east 1
            } elseif {$x > $rx2} {
                set east 1
            } elseif {$y > $ry2} {
                set north 1
            }
        }
        set class [expr {$east && $north ? "both" : $east ? "east" : $north ? "north" : $north_east ? "either" : "none"}]
        incr tally($class)
    }
    set total [expr {$tally(east) + $tally(north) + $tally(both) + $tally(either) + $tally(none)}]
    puts [format "  %s: %d signal nets cross (east %d, north %d, both %d, either face %d, neither %d), and %d clock nets" \
        $name $total $tally(east) $tally(north) $tally(both) $tally(either) $tally(none) $tally(clock)]
    puts [format "    east face  %7.2f um: %s tracks" [expr {$ry2 - $ry1}] [layer_tracks horizontal $ry1 $ry2 [expr {$rx2 - 1}] [expr {$rx2 + 1}]]]
    puts [format "    north face %7.2f um: %s tracks" [expr {$rx2 - $rx1}] [layer_tracks vertical $rx1 $rx2 [expr {$ry2 - 1}] [expr {$ry2 + 1}]]]
}

# CHANNELS
# A channel is the gap, up to 150 um wide, between a macro edge and the facing macro or core edge. Gaps in line
# with one another (the two halves of a bank-row channel, or a core-edge channel past several macros) are merged.
# Its nets are those on the macro pins that face it and on the block pins along it.
set reach 150.0
set strips {}
foreach macro $macros {
    lassign $macro_box($macro) x1 y1 x2 y2
    foreach side {north south east west} {
        switch $side {
            north { set near $y2; set far [expr {$core_top}] }
            south { set near $y1; set far [expr {$core_bottom}] }
            east  { set near $x2; set far [expr {$core_right}] }
            west  { set near $x1; set far [expr {$core_left}] }
        }
        set facing core
        foreach other $macros {
            if {$other eq $macro} {
                continue
            }
            lassign $macro_box($other) u1 v1 u2 v2
            switch $side {
                north { set overlap [expr {min($x2, $u2) > max($x1, $u1)}]; set edge $v1; set ahead [expr {$v1 >= $y2 && $v1 < $far}] }
                south { set overlap [expr {min($x2, $u2) > max($x1, $u1)}]; set edge $v2; set ahead [expr {$v2 <= $y1 && $v2 > $far}] }
                east  { set overlap [expr {min($y2, $v2) > max($y1, $v1)}]; set edge $u1; set ahead [expr {$u1 >= $x2 && $u1 < $far}] }
                west  { set overlap [expr {min($y2, $v2) > max($y1, $v1)}]; set edge $u2; set ahead [expr {$u2 <= $x1 && $u2 > $far}] }
            }
            if {$overlap && $ahead} {
                set far $edge
                set facing $other
            }
        }
        if {abs($far - $near) > $reach || ($facing ne "core" && [$facing getName] < [$macro getName])} {
            continue
        }
        if {$side in {north south}} {
            set strip [list horizontal $x1 [expr {min($near, $far)}] $x2 [expr {max($near, $far)}]]
        } else {
            set strip [list vertical [expr {min($near, $far)}] $y1 [expr {max($near, $far)}] $y2]
        }
        lappend strips [concat $strip [list [list $macro $side $facing]]]
    }
}

set channels {}
foreach strip [lsort -real -index 1 [lsort -real -index 2 $strips]] {
    lassign $strip direction x1 y1 x2 y2 faces
    set merged 0
    for {set index 0} {$index < [llength $channels]} {incr index} {
        lassign [lindex $channels $index] c_direction c1 d1 c2 d2 c_faces
        if {$c_direction ne $direction} {
            continue
        }
        if {$direction eq "horizontal" && abs($d1 - $y1) < 0.01 && abs($d2 - $y2) < 0.01 && $x1 - $c2 <= $reach && $c1 - $x2 <= $reach} {
            lset channels $index [list $direction [expr {min($c1, $x1)}] $d1 [expr {max($c2, $x2)}] $d2 [concat $c_faces [list $faces]]]
            set merged 1
            break
        }
        if {$direction eq "vertical" && abs($c1 - $x1) < 0.01 && abs($c2 - $x2) < 0.01 && $y1 - $d2 <= $reach && $d1 - $y2 <= $reach} {
            lset channels $index [list $direction $c1 [expr {min($d1, $y1)}] $c2 [expr {max($d2, $y2)}] [concat $c_faces [list $faces]]]
            set merged 1
            break
        }
    }
    if {!$merged} {
        lappend channels [list $direction $x1 $y1 $x2 $y2 [list $faces]]
    }
}

proc opposite {side} {
    return [dict get {north south south north east west west east} $side]
}

puts "\nCHANNELS (core coordinates, um)"
set die_x2 [microns [$die xMax]]
set die_y2 [microns [$die yMax]]
foreach channel $channels {
    lassign $channel direction x1 y1 x2 y2 faces
    set nets [dict create]
    set names {}
    set pins 0
    foreach face $faces {
        lassign $face macro side facing
        lappend names "[short_name [$macro getName]] $side"
        set sides [list [list $macro $side]]
        if {$facing ne "core"} {
            lappend names "[short_name [$facing getName]] [opposite $side]"
            lappend sides [list $facing [opposite $side]]
        } else {
            lappend names "core edge"
        }
        foreach pair $sides {
            lassign $pair inst edge
            lassign $macro_box($inst) m1 n1 m2 n2
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
                    continue
                }
                lassign [box_microns [$iterm getBBox]] p1 q1 p2 q2
                set on_edge [switch $edge {
                    north { expr {$q2 >= $n2 - 1} }
                    south { expr {$q1 <= $n1 + 1} }
                    east  { expr {$p2 >= $m2 - 1} }
                    west  { expr {$p1 <= $m1 + 1} }
                }]
                if {$on_edge} {
                    dict set nets [[$iterm getNet] getName] 1
                }
            }
        }
    }
    # Block pins on the core edge alongside the channel, which run along it to the logic they serve.
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
            continue
        }
        lassign [term_box $bterm] p1 q1 p2 q2
        lassign [centre [list $p1 $q1 $p2 $q2]] x y
        set beside [expr {$direction eq "vertical"
            ? (($x1 <= $core_left + 0.01 && $p1 <= 0.01) || ($x2 >= $core_right - 0.01 && $p2 >= $die_x2 - 0.01)) && $y >= $y1 && $y <= $y2
            : (($y1 <= $core_bottom + 0.01 && $q1 <= 0.01) || ($y2 >= $core_top - 0.01 && $q2 >= $die_y2 - 0.01)) && $x >= $x1 && $x <= $x2}]
        if {$beside && [$bterm getNet] ne "NULL"} {
            dict set nets [[$bterm getNet] getName] 1
            incr pins
        }
    }
    if {$direction eq "horizontal"} {
        set supply [layer_tracks horizontal $y1 $y2 $x1 $x2]
        set width [expr {$y2 - $y1}]
    } else {
        set supply [layer_tracks vertical $x1 $x2 $y1 $y2]
        set width [expr {$x2 - $x1}]
    }
    lassign [core_box [list $x1 $y1 $x2 $y2]] c1 d1 c2 d2
    puts [format "  %s, %.2f um wide, x %.2f to %.2f, y %.2f to %.2f: %d nets (%d block pins), %s tracks" \
        $direction $width $c1 $c2 $d1 $d2 [dict size $nets] $pins $supply]
    puts "    [join [lsort -unique $names] {, }]"
}

# PINS
# Nearest and mean pitch along each edge and in each group of the pin table, in die coordinates.
set pin_groups {
    corner   {core_clk axi_clk rmii_ref aon_clk scan_clk *_rst_n}
    rmii     {rmii_*}
    sideband {phy_*}
    east     {host_* s_axi_* irq}
    south    {wake_* test_mode scan_en scan_in* scan_out*}
}
# The first group that matches takes the pin, so the clocks go to the corner before rmii_* is tried.
proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

puts "\nPINS BY EDGE (um along the edge from the south or west end of the die)"
set die_x1 [microns [$die xMin]]
set die_y1 [microns [$die yMin]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
        continue
    }
    set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lassign [box_microns $pin_box] x1 y1 x2 y2
    lassign [centre [list $x1 $y1 $x2 $y2]] x y
    set edge [expr {$x1 <= $die_x1 ? "west" : $x2 >= $die_x2 ? "east" : $y1 <= $die_y1 ? "south" : "north"}]
    set position [expr {$edge in {west east} ? $y : $x}]
    lappend edge_positions($edge) $position
    dict set edge_layers($edge) [[$pin_box getTechLayer] getName] 1
    foreach {group patterns} $pin_groups {
        if {[matches [$bterm getName] $patterns]} {
            lappend group_positions($group) $position
            dict set group_edges($group) $edge 1
            break
        }
    }
}

proc pitch_line {positions} {
    set positions [lsort -real $positions]
    set nearest {}
    foreach low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
        lappend nearest [expr {$high - $low}]
    }
    set span [expr {[lindex $positions end] - [lindex $positions 0]}]
    return [format "%3d pins from %7.2f to %7.2f, nearest %.2f, mean %.2f" [llength $positions] [lindex $positions 0] \
        [lindex $positions end] [expr {[llength $nearest] ? [tcl::mathfunc::min {*}$nearest] : 0}] \
        [expr {$span / max(1, [llength $positions] - 1)}]]
}
foreach edge {west south east north} {
    if {![info exists edge_positions($edge)]} {
        puts "  $edge: none"
        continue
    }
    puts [format "  %-5s %s on %s" $edge [pitch_line $edge_positions($edge)] [join [dict keys $edge_layers($edge)] ,]]
}
foreach {group patterns} $pin_groups {
    if {[info exists group_positions($group)]} {
        puts [format "  %-9s %s (%s)" $group [pitch_line $group_positions($group)] [join [dict keys $group_edges($group)] ,]]
    }
}

# POWER STRAPS
puts "\nPOWER STRAPS (distinct strap centres per net)"
foreach key [lsort [array names strap_wires]] {
    lassign [split $key ,] layer_name net_name
    if {$layer_name ni {met4 met5}} {
        continue
    }
    set direction [string tolower [[$tech findLayer $layer_name] getDirection]]
    set centres [dict create]
    foreach box $strap_wires($key) {
        lassign $box x1 y1 x2 y2
        if {$direction eq "vertical" && $y2 - $y1 > $x2 - $x1} {
            dict set centres [format %.2f [expr {($x1 + $x2) / 2}]] 1
        } elseif {$direction eq "horizontal" && $x2 - $x1 > $y2 - $y1} {
            dict set centres [format %.2f [expr {($y1 + $y2) / 2}]] 1
        }
    }
    puts [format "  %s %s: %d %s straps" $layer_name $net_name [dict size $centres] $direction]
}

# SPARE GRID
set spare_script [open flow/spares.tcl]
set spare_text [read $spare_script]
close $spare_script
if {![regexp {set spare_pitch ([0-9.]+)} $spare_text -> spare_pitch]} {
    error "can't find spare_pitch in flow/spares.tcl"
}
set spare_columns [expr {max(1, round($core_width / $spare_pitch))}]
set spare_rows [expr {max(1, round($core_height / $spare_pitch))}]
set groups 0
foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_inv0$} [$inst getName]]} {
        incr groups
    }
}
puts [format "\nSPARE GRID\n  %d columns x %d rows, tiles %.1f x %.1f um, %d groups placed, %d tiles without one" \
    $spare_columns $spare_rows [expr {$core_width / $spare_columns}] [expr {$core_height / $spare_rows}] $groups \
    [expr {$spare_columns * $spare_rows - $groups}]]
