# TRUNK GEOMETRY
# The sinks of one domain are halved by location into groups of at most 250 within 500 um, and each group's tap
# stands at its centroid. From a root buffer beside the clock mux the trunk branches at most four ways at each node,
# towards the centroids of the groups it serves, with a clock buffer at each multiple of the trunk spacing along the
# way. The tree builder then works below the taps only.
set trunk_master sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 1500.0
set group_size 250
set group_span 500.0
set trunk_fanout 4
set trunk_shortest 300.0
set macro_margin 12.0

proc trunk_macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $boxes
}

# A point inside a macro moves to the nearer of its west and east edges, where the channels are.
proc trunk_free_point {x y boxes margin} {
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $margin && $x < $x2 + $margin && $y > $y1 - $margin && $y < $y2 + $margin} {
            set x [expr {$x - $x1 < $x2 - $x ? $x1 - $margin : $x2 + $margin}]
        }
    }
    return [list $x $y]
}

proc sink_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [microns $x] [microns $y]]
}

# Sink groups: the root's sinks halved across their longer side until a group holds at most the group size and
# spans at most the group span.
proc halve {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($span_x, $span_y) <= $span || [llength $items] < 2} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$span_x >= $span_y ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [halve [lrange $sorted 0 [expr {$half - 1}]] $size $span] [halve [lrange $sorted $half end] $size $span]]
}

proc trunk_sink_groups {root} {
    global group_size group_span
    set items {}
    foreach iterm [$root getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend items [concat [sink_location $iterm] [list $iterm]]
        }
    }
    return [lmap group [halve $items $group_size $group_span] {lmap item $group {lindex $item 2}}]
}

proc centroid {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [sink_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Points from one node of the trunk to the next: east or west first, then north or south, one at each multiple of
# the spacing, the far end last. A point within a third of a spacing of the far end is left out.
proc trunk_points {x0 y0 x1 y1 boxes} {
    global trunk_spacing macro_margin
    set east [expr {abs($x1 - $x0)}]
    set north [expr {abs($y1 - $y0)}]
    set length [expr {$east + $north}]
    set points {}
    for {set step 1} {$step * $trunk_spacing < $length - $trunk_spacing / 3} {incr step} {
        set along [expr {$step * $trunk_spacing}]
        if {$along <= $east} {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $east)}]
        }
        lappend points [trunk_free_point $x $y $boxes $macro_margin]
    }
    lappend points [trunk_free_point $x1 $y1 $boxes $macro_margin]
    return $points
}

proc place_trunk_buffer {name x y} {
    global trunk_master
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $trunk_master]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    set core [$block getCoreArea]
    set x [expr {min(max($x, [microns [$core xMin]]), [microns [$core xMax]] - 10)}]
    set y [expr {min(max($y, [microns [$core yMin]]), [microns [$core yMax]] - 10)}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# A run of trunk buffers from a driving net at (x0, y0) to (x1, y1); returns the net at the far end. A node nearer
# than the shortest run is driven straight from the node before it, which saves a stage; a tap always gets its own
# buffer, so that no tree is built through the trunk.
proc trunk_run {clock net x0 y0 x1 y1 {tap 0}} {
    global trunk_count trunk_boxes trunk_shortest
    if {!$tap && abs($x1 - $x0) + abs($y1 - $y0) < $trunk_shortest} {
        return $net
    }
    foreach point [trunk_points $x0 $y0 $x1 $y1 $trunk_boxes] {
        lassign $point x y
        set inst [place_trunk_buffer ${clock}_trunk_[incr trunk_count] $x $y]
        [$inst findITerm A] connect $net
        set net [[$inst findITerm X] getNet]
    }
    return $net
}

# The trunk below one node: with one group left, a run to its tap; else the groups are halved twice by their
# centroids into at most four branches, each reached by a run to its centroid.
proc trunk_branch {clock net x0 y0 groups taps_name} {
    global trunk_fanout
    upvar $taps_name taps
    if {[llength $groups] == 1} {
        set group [lindex $groups 0]
        lassign [centroid $group] x1 y1
        set tap [trunk_run $clock $net $x0 $y0 $x1 $y1 1]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $tap
        }
        lappend taps $tap
        puts [format "%s tap %s: %d sinks around %.0f %.0f um" $clock [$tap getName] [llength $group] $x1 $y1]
        return
    }
    set items [lmap group $groups {concat [centroid $group] [list $group]}]
    set branches [halve $items [expr {([llength $items] + $trunk_fanout - 1) / $trunk_fanout}] 1e9]
    foreach branch $branches {
        set members [lmap item $branch {lindex $item 2}]
        if {[llength $members] == 1} {
            trunk_branch $clock $net $x0 $y0 $members taps
            continue
        }
        lassign [centroid [concat {*}$members]] x1 y1
        set branch_net [trunk_run $clock $net $x0 $y0 $x1 $y1]
        trunk_branch $clock $branch_net $x1 $y1 $members taps
    }
}

# Builds the trunk of one domain below its root net and moves each sink group onto its tap; returns the tap nets.
# The first buffer stands beside the mux, so that the mux drives one short wire.
proc build_trunk {clock root} {
    global trunk_count trunk_boxes
    set trunk_count 0
    set trunk_boxes [trunk_macro_boxes]
    lassign [[[driver_of $root] getInst] getLocation] x0 y0
    set x0 [microns $x0]
    set y0 [microns $y0]
    set groups [trunk_sink_groups $root]
    set first [place_trunk_buffer ${clock}_trunk_root $x0 $y0]
    [$first findITerm A] connect $root
    set taps {}
    trunk_branch $clock [[$first findITerm X] getNet] $x0 $y0 $groups taps
    puts "$clock trunk: $trunk_count buffers and the root buffer, [llength $taps] taps"
    return $taps
}

# TAP BALANCE
# The tree builder balances each tap's tree on its own, so taps near the mux finish early. Each tap's latest sink at
# ss is brought within a pad of the domain's latest by clock buffers in series ahead of the tap buffer.
proc tap_of {net taps_name} {
    upvar $taps_name taps
    set seen {}
    while {![dict exists $taps [$net getName]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [$net getName]
}

proc latest_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {![regexp {\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no arrival at [get_full_name $pin]"
    }
    return $late
}

proc balance_taps {clock tap_nets pad_cell pad_delay} {
    set taps [dict create]
    foreach net $tap_nets {
        dict set taps [$net getName] -1e9
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
        set tap [tap_of [[sta::sta_to_db_pin $pin] getNet] taps]
        if {$tap eq ""} {
            continue
        }
        set arrival [latest_arrival $pin func_slow]
        if {$arrival > [dict get $taps $tap]} {
            dict set taps $tap $arrival
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $taps]]
    set pads 0
    dict for {tap arrival} $taps {
        if {$arrival < -1e8} {
            continue
        }
        set count [expr {int(($latest - $arrival) / $pad_delay + 0.3)}]
        set buffer [[driver_of [[ord::get_db_block] findNet $tap]] getInst]
        lassign [$buffer getLocation] x y
        for {set pad 0} {$pad < $count} {incr pad} {
            insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$buffer getName]/A] \
                -buffer_name ${tap}_pad -net_name ${tap}_padded -location [list [microns $x] [microns $y]]
            incr pads
        }
    }
    puts [format "%s: latest tap at %.3f ns, %d pad buffers ahead of %d taps" $clock $latest $pads [dict size $taps]]
    return $pads
}

# LEAVES AND BRANCHES
# Below the trunk the tree has two levels of its own: leaf buffers at the centres of clusters of registers, and
# branch buffers at the centres of clusters of leaves and clock gates. Clock gates drive their registers directly,
# so they stand at the leaf level.
proc place_clock_cell {master_name name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    set core [$block getCoreArea]
    set x [expr {min(max($x, [microns [$core xMin]]), [microns [$core xMax]] - 10)}]
    set y [expr {min(max($y, [microns [$core yMin]]), [microns [$core yMax]] - 10)}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# Each cluster of terms gets a driver of its own at its centre; returns the drivers' input terms.
proc drive_clusters {clock level items size span master_of} {
    set inputs {}
    set index 0
    foreach cluster [halve $items $size $span] {
        set iterms [lmap item $cluster {lindex $item 2}]
        lassign [centroid $iterms] x y
        set inst [place_clock_cell [{*}$master_of [llength $iterms]] ${clock}_${level}_[incr index] $x $y]
        set net [[$inst findITerm X] getNet]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        lappend inputs [$inst findITerm A]
    }
    puts "$clock: $index $level buffers"
    return $inputs
}

proc leaf_master {count} {
    return [expr {$count > 8 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_4"}]
}

proc branch_master {count} {
    return sky130_fd_sc_hd__clkbuf_16
}

proc located {iterms} {
    return [lmap iterm $iterms {concat [sink_location $iterm] [list $iterm]}]
}

# The whole tree of one domain below its root net; returns the tap nets.
proc build_own_tree {clock root} {
    global leaf_size leaf_span branch_size branch_span tap_size tap_span
    global trunk_count trunk_boxes
    set registers {}
    set gates {}
    foreach iterm [$root getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[is_clock_gate [$iterm getInst]]} {
            lappend gates $iterm
        } else {
            lappend registers $iterm
        }
    }
    set leaves [drive_clusters $clock leaf [located $registers] $leaf_size $leaf_span leaf_master]
    set branches [drive_clusters $clock branch [located [concat $leaves $gates]] $branch_size $branch_span branch_master]
    set groups [lmap group [halve [located $branches] $tap_size $tap_span] {lmap item $group {lindex $item 2}}]

    set trunk_count 0
    set trunk_boxes [trunk_macro_boxes]
    lassign [[[driver_of $root] getInst] getLocation] x0 y0
    set x0 [microns $x0]
    set y0 [microns $y0]
    set first [place_trunk_buffer ${clock}_trunk_root $x0 $y0]
    [$first findITerm A] connect $root
    set taps {}
    trunk_branch $clock [[$first findITerm X] getNet] $x0 $y0 $groups taps
    puts "$clock trunk: $trunk_count buffers and the root buffer, [llength $taps] taps"
    return $taps
}
