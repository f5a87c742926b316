source flow/corners.tcl
open_stage route
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set timing_report $build/reports/eco_timing.txt
close [open $timing_report w]

# The repair runs on the routed wires of both corners, extracted afresh.
time_extracted $build/eco/spef_before
report_scenes "routed" $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# SNAPSHOT
# Each instance's master and place, and each net's pins, so that the cells and nets that the repair touches can be
# told from the rest afterwards.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

remove_fillers
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set pins_before([$net getName]) [net_pins $net]
    }
}

# CLOCK SKEW
# A tree balanced at ss 100 C spreads when cold: stages that drive heavy loads slow by a fifth, light ones by a tenth,
# so branches of light stages end early. The late arrivals of each domain are read at every repair corner, and the
# corner where they spread the most decides. Each highest clock buffer or gate whose sinks all arrive there more
# than 0.60 ns before the domain's latest sink gets clock buffers in front of its input, up to four, as many as it is
# early and as the other slow corner allows; an SRAM clock pin that early on a mixed net gets one of its own. The
# arrivals carry the 5% derate, so 0.60 ns is 0.57 ns at nominal delays, inside the 0.6 ns skew limit. Buffers in
# front of a subtree drive one input each and add little power, where buffers at its leaves would add a leaf's.
proc late_arrivals {clock scene} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {[regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
            lappend arrivals [list $pin $late]
        }
    }
    return $arrivals
}

# The clock buffers and gates from a net's driver up to the clock mux, nearest first, with the input pin of each.
proc tree_nodes_above {net} {
    global tree_nodes_above_net
    set name [$net getName]
    if {[info exists tree_nodes_above_net($name)]} {
        return $tree_nodes_above_net($name)
    }
    set nodes {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set input NULL
        if {[regexp {__clkbuf_\d+$} $master]} {
            set input [$inst findITerm A]
        } elseif {[string match "*lclkp*" $master]} {
            set input [$inst findITerm CLK]
        }
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
            lappend nodes [list [$inst getName] [[$input getMTerm] getName]]
            lappend nodes {*}[tree_nodes_above [$input getNet]]
        }
    }
    set tree_nodes_above_net($name) $nodes
    return $nodes
}

foreach clock {core_clk rmii_ref} {
    set widest_spread -1
    array unset arrival_at
    array unset latest_at
    foreach corner $::repair_corners {
        set corner_arrivals [late_arrivals $clock func_$corner]
        set times [lmap entry $corner_arrivals {lindex $entry 1}]
        set latest_at($corner) [tcl::mathfunc::max {*}$times]
        set spread [expr {$latest_at($corner) - [tcl::mathfunc::min {*}$times]}]
        puts [format "%s on the routed wires at %s: %d sinks, latest %.3f ns, spread %.3f ns" $clock $corner \
            [llength $times] $latest_at($corner) $spread]
        foreach entry $corner_arrivals {
            set arrival_at($corner,[get_full_name [lindex $entry 0]]) [lindex $entry 1]
        }
        if {$spread > $widest_spread} {
            set widest_spread $spread
            set skew_corner $corner
            set arrivals $corner_arrivals
        }
    }
    set bound [expr {$latest_at($skew_corner) - 0.60}]
    array unset latest_below
    array unset sinks_below
    array unset parent
    array unset input_pin
    set early_srams {}
    foreach entry $arrivals {
        lassign $entry pin late
        set inst [$block findInst [get_full_name [$pin instance]]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set nodes [tree_nodes_above [$iterm getNet]]
        if {[[$inst getMaster] isBlock] && $late < $bound} {
            lappend early_srams [list $pin $iterm [lindex $nodes 0 0]]
        }
        set child ""
        foreach node $nodes {
            lassign $node name input
            set input_pin($name) $input
            lappend sinks_below($name) [get_full_name $pin]
            if {![info exists latest_below($name)] || $latest_below($name) < $late} {
                set latest_below($name) $late
            }
            if {$child ne ""} {
                set parent($child) $name
            }
            set child $name
        }
    }

    # A buffer adds about 0.18 ns at ss; a subtree is delayed no closer than 0.05 ns to the latest sink at any slow
    # corner.
    set early {}
    set closed 1
    foreach name [array names latest_below] {
        if {$latest_below($name) >= $bound} {
            continue
        }
        if {[info exists parent($name)] && $latest_below($parent($name)) < $bound} {
            continue
        }
        set needed [expr {int(ceil(($bound - $latest_below($name)) / 0.18))}]
        set count [expr {min(4, $needed)}]
        foreach corner [repair_corners slow] {
            set below [tcl::mathfunc::max {*}[lmap pin $sinks_below($name) {set arrival_at($corner,$pin)}]]
            set room [expr {int(floor(($latest_at($corner) - 0.05 - $below) / 0.20))}]
            set count [expr {min($count, $room)}]
        }
        if {$count < $needed} {
            set closed 0
        }
        lappend early [list $name $count]
    }

    # Buffers that cannot bring the spread within the limit would only cost power, so a domain that the other slow
    # corner leaves no room for gets none.
    set subtrees 0
    set pads 0
    foreach entry [expr {$closed ? $early : {}}] {
        lassign $entry name count
        if {$count < 1} {
            continue
        }
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        for {set pad 0} {$pad < $count} {incr pad} {
            insert_buffer -load_pins [get_pins $name/$input_pin($name)] -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
                -buffer_name ${clock}_early_balance -net_name ${clock}_early_balanced \
                -location [list [microns $x] [microns $y]]
        }
        incr subtrees
        incr pads $count
    }
    set sram_pins 0
    foreach entry $early_srams {
        lassign $entry pin iterm nearest
        if {$nearest ne "" && $latest_below($nearest) < $bound} {
            continue
        }
        set box [$iterm getBBox]
        insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__clkbuf_2 -buffer_name sram_clock_balance \
            -net_name sram_clock_balanced -location [list [microns [$box xMin]] [microns [$box yMin]]]
        incr sram_pins
    }
    puts [format "%s on the routed wires: latest sink %.3f ns at %s, where the spread is widest; %d early subtrees, %s; %d buffers in front of %d, %d SRAM clock pins delayed" \
        $clock $latest_at($skew_corner) $skew_corner [llength $early] [expr {$closed ? "closable" : "not closable"}] \
        $pads $subtrees $sram_pins]
}

# CORE AND AXI INSERTION
# The two trees are balanced on placement estimates at ss 100 C when they are built and drift apart in routing, and
# the heavier core_clk tree slows more when cold, so core_clk's latest sink runs later than axi_clk's by up to
# 0.54 ns at ss -40 C. While the widest gap over every repair corner is above 0.2 ns with core_clk the later, the
# axi_clk tree gets one more clock buffer in front of its mux's functional input, where scan_clk does not pass. A
# clkbuf_2 there adds about 0.16 ns at ss and 0.06 ns at ff, where the two differ by less to begin with, so no
# buffer goes in that would leave axi_clk more than 0.2 ns the later at any corner.
set balance_corners [concat [repair_corners slow] [repair_corners fast]]
proc routed_gaps {corners} {
    return [lmap corner $corners {
        expr {[latest_clock_arrival core_clk func_$corner] - [latest_clock_arrival axi_clk func_$corner]}
    }]
}
set gaps [routed_gaps $balance_corners]
set axi_mux [$block findInst u_axi_clock_mux.mux_cell]
lassign [$axi_mux getLocation] mux_x mux_y
set pads 0
while {$pads < 8 && [tcl::mathfunc::max {*}$gaps] > 0.2} {
    set step [lmap gap $gaps corner $balance_corners {expr {[corner_role $corner] eq "slow" ? 0.16 : 0.06}}]
    if {[tcl::mathfunc::min {*}[lmap gap $gaps delay $step {expr {$gap - $delay}}]] < -0.2} {
        break
    }
    insert_buffer -load_pins [get_pins u_axi_clock_mux.mux_cell/A0] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
        -buffer_name axi_clk_routed_balance -net_name axi_clk_routed_balanced \
        -location [list [microns $mux_x] [microns $mux_y]]
    incr pads
    set gaps [routed_gaps $balance_corners]
}
puts "core_clk - axi_clk latest sinks on the routed wires at $balance_corners: [lmap gap $gaps {format %.3f $gap}] ns\
    after $pads buffers in front of axi_clk's mux"

# RMII RECEIVE HOLD
# Hold repair on the global routes pads the receive pins about four times over: 4 to 7 delay cells a pin, 4.9 ns at
# ss where func at ss needs 1.4 ns. The hold cells between each receive pin and its register are taken out, the
# port buffer gets its plain size back, and delay cells go in one at a time in front of the register until the pin
# meets the repair's margin in every scene: a large one while more than 0.6 ns is missing, else a small one.
set receive_hold {}
set receive_ends {}
foreach port [get_ports {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT" && ![string match "*__diode_*" [[[$iterm getInst] getMaster] getName]]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            error "rmii receive pin [get_full_name $port] does not lead through single loads to one register"
        }
        set inst [[lindex $loads 0] getInst]
        set output [$inst findITerm X]
        if {$output eq "NULL"} {
            lappend receive_ends "[$inst getName]/[[[lindex $loads 0] getMTerm] getName]"
            break
        }
        if {[string match "hold*" [$inst getName]]} {
            lappend receive_hold [$inst getName]
        } elseif {[string match "input*" [$inst getName]]} {
            replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__buf_2
        }
        set net [$output getNet]
    }
}
if {[llength $receive_hold]} {
    remove_buffers {*}$receive_hold
}

set receive_margin 0.08
set receive_cells 0
foreach end $receive_ends {
    set pin [get_pins $end]
    set location [[$block findInst [get_full_name [$pin instance]]] getLocation]
    for {set step 0} {$step < 12} {incr step} {
        set slack [get_property $pin slack_min]
        if {$slack >= $receive_margin} {
            break
        }
        set cell [expr {$receive_margin - $slack > 0.6 ? "sky130_fd_sc_hd__dlygate4sd3_1" : "sky130_fd_sc_hd__dlygate4sd1_1"}]
        insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name hold -net_name hold_net \
            -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
        incr receive_cells
    }
    if {[get_property $pin slack_min] < $receive_margin} {
        error "$end still misses hold after $step delay cells"
    }
}
puts "rmii receive pins: [llength $receive_hold] hold cells taken out, $receive_cells delay cells put in for [llength $receive_ends] registers"

# REPAIR
global_route -start_incremental
# The scan enable and the test mode are held by case analysis in both modes, which hides their trees from repair, and
# timing repair rebuffers their branches; the hold is lifted for this call so that their slew is repaired too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0.0 {*}[hook_options repair_timing]

# Repair at ss -40 C sizes up whole cones for a few paths, and the 83.3 MHz power goal has almost nothing to spare,
# so slack over 0.4 ns at the slow corners is given back as smaller cells before hold is repaired. Below 0.15 ns the
# repair takes itself back, and passes down to 0.2 ns left the rerouted wires 0.08 ns short at ss -40 C.
recover_power 0.4
repair_timing -hold -hold_margin 0.08 {*}[hook_options repair_hold]

# Hold buffers go in last, and a small one can land in front of a long wire (190 fF on one in signoff4), so the
# design rules are repaired once more after them. The cells' slew and load limits are lower at ss -40 C, and the
# sign-off extraction reads a long net a few percent heavier than ours (an AXI input buffer at 259.4 fF of 259.1 in
# run t19), so this last round keeps 10% in hand.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Only new and resized cells may move: the rest are locked while the rows are legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# A net whose pins changed, or whose cells were resized or moved, loses its wires and is routed again.
set touched 0
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        set moved($name) 1
        incr changed_cells
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set redo [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$redo} {
        foreach iterm [$net getITerms] {
            if {[info exists moved([[$iterm getInst] getName])]} {
                set redo 1
                break
            }
        }
    }
    if {$redo && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: $changed_cells cells new, resized or moved; wires of $touched nets removed"
global_route -end_incremental

# ROUTE AND FILL
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
    -verbose 1 {*}[hook_options detailed_route]
check_antennas -report_file $build/reports/antenna_eco.txt
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

save_stage final

# A route with violations is kept for inspection, but goes no further.
set violations [routing_violations $build/reports/eco_drc.rpt]
puts "routing violations: $violations"
if {$violations} {
    error "$violations routing violations remain"
}

time_extracted $build/final/spef
report_scenes "final, extracted" $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
