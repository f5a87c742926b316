source flow/corners.tcl

# The tree is built under the functional constraints alone: scan_clk reaches the trees only through the clock muxes.
read_db $build/place/$::env(DESIGN).odb
read_sdc -mode func $::env(FUNC_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
set clock_report $build/reports/cts_clocks.txt
set timing_report $build/reports/cts_timing.txt
close [open $clock_report w]
close [open $timing_report w]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return "NULL"
}

proc is_clock_gate {inst} {
    return [string match "*lclkp*" [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]
}

# DOMAIN ROOTS
# Each domain clock leaves its esw_clock_mux on one net; the trees are built below these nets.
set domain_roots {}
foreach inst [$block getInsts] {
    if {![string match "*__mux2_*" [[$inst getMaster] getName]]} {
        continue
    }
    set functional [[$inst findITerm A0] getNet]
    if {$functional eq "NULL" || [llength [$functional getBTerms]] != 1} {
        continue
    }
    dict set domain_roots [[lindex [$functional getBTerms] 0] getName] [[$inst findITerm X] getNet]
}
puts "clock roots: [dict keys $domain_roots]"

# PLACEMENT REGIONS
# The regions that kept the MACs and the sleep and wake unit in the west band have done their work. The legalizer
# keeps every cell outside a group out of a region, so the tree's buffers, the clock muxes and later repair buffers
# would all stand east of the band, 700 um from the registers they drive; the regions go before the tree is built.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# CLOCK MUXES
# The placer and the tree builder pull each domain's clock mux towards the middle of its registers, which runs the
# clock from the pin to the centre and back. Each mux is put beside its clock pin, on the core's edge, and locked;
# while the tree is built it is also kept from being copied with the clock gates.
set core [$block getCoreArea]
dict for {clock root} $domain_roots {
    set mux [[driver_of $root] getInst]
    set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$mux getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$mux getMaster] getHeight])}]
    $mux setPlacementStatus PLACED
    $mux setLocation $x $y
}
detailed_placement
dict for {clock root} $domain_roots {
    set mux [[driver_of $root] getInst]
    $mux setPlacementStatus LOCKED
    set_dont_touch [get_cells [$mux getName]]
    lassign [$mux getLocation] x y
    puts [format "%s mux %s locked at %.1f %.1f um" $clock [$mux getName] [microns $x] [microns $y]]
}

# CLOCK GATES AS LEAVES
# A clock gate drives the registers of one FIFO entry, spread by the placer over several hundred microns, and the
# tree builder put two buffer levels behind each gate. Each gate is split into copies that drive compact clusters of
# at most 16 registers directly, so the gate is the last stage before its registers. The clusters come from halving
# the sinks across their longer side until each is small enough; each copy stands at its cluster's centre.
set gate_cluster_size 16
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

proc sink_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc split_sinks {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap iterm $sinks {lindex [sink_xy $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [sink_xy $iterm] 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set keyed [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [sink_xy $iterm] $axis] $iterm}]]
    set half [expr {[llength $keyed] / 2}]
    set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
    set high [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
    return [concat [split_sinks $low $size] [split_sinks $high $size]]
}

set gate_copies 0
foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lmap iterm [$gated getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    set clusters [split_sinks $sinks $gate_cluster_size]
    $gate swapMaster $gate_master
    set index 0
    foreach cluster $clusters {
        set sum_x 0
        set sum_y 0
        foreach iterm $cluster {
            lassign [sink_xy $iterm] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block $gate_master [$gate getName]_copy$index]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gated getName]_copy$index]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach iterm $cluster {
                $iterm disconnect
                $iterm connect $net
            }
            incr gate_copies
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
    }
}
puts "clock gates: $gate_copies copies made, at most $gate_cluster_size registers behind each"
detailed_placement

# TREES
# Each domain's tree is laid out here rather than by the tree builder, whose binary levels put eleven stages between
# the corner and the farthest registers. From the clock mux: a root buffer, a trunk of strong buffers to taps at the
# centres of groups of branches, branch buffers over clusters of leaves and clock gates, and leaf buffers over
# clusters of registers. Leaves of up to 24 registers within 120 um and branches of up to 10 leaves within 500 um
# keep each stage's load near what a clkbuf_8 or a clkbuf_16 drives at ss.
source flow/clock_trunk.tcl
set leaf_size 24
set leaf_span 120.0
set branch_size 10
set branch_span 500.0
set tap_size 6
set tap_span 1200.0
set domain_taps {}
dict for {clock root} $domain_roots {
    set taps [build_own_tree $clock $root]
    dict set domain_taps $clock [lmap net $taps {$net getName}]
}
detailed_placement
set_propagated_clock [all_clocks]
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
dict for {clock root} $domain_roots {
    unset_dont_touch [get_cells [[[driver_of $root] getInst] getName]]
}

# A domain of a few registers can be left without a tree, which leaves its root unbuffered; one buffer mends it.
dict for {clock root} $domain_roots {
    set buffered 0
    foreach load [$root getITerms] {
        set inst [$load getInst]
        if {[$load getIoType] eq "INPUT" && [is_repeater $inst]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -net [$root getName] -buffer_cell sky130_fd_sc_hd__clkbuf_8 \
            -buffer_name ${clock}_root_buffer -net_name ${clock}_root
        puts "$clock had no tree: one buffer inserted at its root"
    }
}

# CLOCK PIN BUFFERS
# Every clock pin that switches gets a buffer of its own. The tree is built in func, so scan_clk would still drive the
# four clock muxes straight from its pin.
foreach clock {core_clk axi_clk rmii_ref aon_clk scan_clk} {
    set net [[$block findBTerm $clock] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        continue
    }
    set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_8 -buffer_name ${clock}_pin_buffer \
        -net_name ${clock}_buffered -location [list [microns [expr {[$pin xMax] + 2000}]] [microns [$pin yMin]]]
    puts "$clock: buffer inserted at its pin"
}
detailed_placement

estimate_parasitics -placement
hook_step tree_built

# TAPS
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
estimate_parasitics -placement
foreach round {1 2} {
    set pads 0
    dict for {clock root} $domain_roots {
        set nets [lmap name [dict get $domain_taps $clock] {$block findNet $name}]
        incr pads [balance_taps $clock $nets sky130_fd_sc_hd__clkbuf_2 0.16]
    }
    detailed_placement
    estimate_parasitics -placement
    if {$pads == 0} {
        break
    }
}
set clock_cells [lmap inst [$block getInsts] {
    expr {[regexp {_(trunk|branch|leaf|pad)} [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [get_cells $clock_cells]

# CORE AND AXI INSERTION
# The two clocks share timed paths, so the earlier tree is delayed at its root by clock buffers until the mean
# arrivals at ss meet within half a buffer; the same cells keep the two within the limit at the other corners.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
estimate_parasitics -placement
set pad_cell sky130_fd_sc_hd__clkbuf_2
set balanced 0
for {set pad 0} {$pad < 30} {incr pad} {
    set core [mean_clock_arrival core_clk func_slow]
    set axi [mean_clock_arrival axi_clk func_slow]
    set earlier [expr {$core > $axi ? "axi_clk" : "core_clk"}]
    puts [format "mean arrival at ss: core_clk %.3f ns, axi_clk %.3f ns" $core $axi]
    if {abs($core - $axi) < 0.08} {
        set balanced 1
        break
    }
    set root [dict get $domain_roots $earlier]
    set driver [[driver_of $root] getInst]
    lassign [$driver getLocation] x y
    set buffer [insert_buffer -net [$root getName] -buffer_cell $pad_cell -buffer_name ${earlier}_balance \
        -net_name ${earlier}_balanced -location [list [microns $x] [microns $y]]]
    dict set domain_roots $earlier [[$buffer findITerm X] getNet]
    detailed_placement
    estimate_parasitics -placement
    set now [mean_clock_arrival $earlier func_slow]
    set before [expr {$earlier eq "core_clk" ? $core : $axi}]
    if {$now - $before > abs($core - $axi) * 2} {
        error "a balance buffer on $earlier overshoots: [format %.3f [expr {$now - $before}]] ns for a gap of [format %.3f [expr {abs($core - $axi)}]] ns"
    }
}
if {!$balanced} {
    error "core_clk and axi_clk are still [format %.3f [expr {abs($core - $axi)}]] ns apart after $pad balance buffers"
}

# SHIFT BALANCE
# In shift every domain runs from scan_clk, and the tester times every pin against it, so the registers at the ports
# of all four domains must arrive near one mean. The rmii_ref and aon_clk trees are shorter than core_clk's: each is
# delayed at its root until its mean arrival at ss lies within 0.5 ns of core_clk's. The functional cost is a later
# rmii_ref clock at the receive pins, which hold repair meets on the input paths.
foreach clock {rmii_ref aon_clk} {
    set balanced 0
    for {set pad 0} {$pad < 40} {incr pad} {
        set core [mean_clock_arrival core_clk func_slow]
        set own [mean_clock_arrival $clock func_slow]
        if {$core - $own < 0.5} {
            set balanced 1
            break
        }
        set root [dict get $domain_roots $clock]
        set driver [[driver_of $root] getInst]
        lassign [$driver getLocation] x y
        set buffer [insert_buffer -net [$root getName] -buffer_cell $pad_cell -buffer_name ${clock}_balance \
            -net_name ${clock}_balanced -location [list [microns $x] [microns $y]]]
        dict set domain_roots $clock [[$buffer findITerm X] getNet]
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "mean arrival at ss: core_clk %.3f ns, %s %.3f ns after %d balance buffers" $core $clock $own $pad]
    if {!$balanced} {
        error "$clock is still [format %.3f [expr {$core - $own}]] ns before core_clk after $pad balance buffers"
    }
}

# TRUNK RULE
# Nets of the tree that feed only repeaters and clock gates are the trunk; they take the wide rule on met3 and met4.
set trunk_nets 0
dict for {clock root} $domain_roots {
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set trunk 1
        foreach load [$net getITerms] {
            if {[$load getIoType] ne "INPUT"} {
                continue
            }
            set inst [$load getInst]
            if {[is_repeater $inst]} {
                lappend queue [[$inst findITerm X] getNet]
            } elseif {![is_clock_gate $inst]} {
                set trunk 0
            }
        }
        if {$trunk} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk_nets
        }
    }
}
puts "trunk nets on the wide rule: $trunk_nets"

# TIMING REPAIR
# Port budgets now count from the registers' mean arrival, so both modes are read again before the repair.
read_modes
estimate_parasitics -placement
report_scenes "after the tree" $timing_report
repair_timing -setup -setup_margin 0.1 {*}[hook_options repair_timing]
repair_timing -hold -hold_margin 0.1 {*}[hook_options repair_timing]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_scenes "after repair" $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

# CLOCK REPORT
# Latency of every register clock pin per clock and scene: least, mean and most, then the spread; SRAM pins apart.
proc clock_figures {clock scene macros} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set is_macro [[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]
        if {$is_macro != $macros} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        return ""
    }
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%-9s %-10s %-9s pins %5d  least %.3f  mean %.3f  most %.3f  spread %.3f" $clock $scene \
        [expr {$macros ? "SRAMs" : "registers"}] [llength $times] $least $mean $most [expr {$most - $least}]]
}

set report [open $clock_report a]
puts $report "==== clock arrival at sinks (ns)"
foreach scene {func_slow func_fast} {
    foreach clock {core_clk axi_clk rmii_ref aon_clk} {
        foreach macros {0 1} {
            set line [clock_figures $clock $scene $macros]
            if {$line ne ""} {
                puts $report $line
                puts $line
            }
        }
    }
    puts $report [format "core_clk - axi_clk mean at %s: %.3f ns" $scene \
        [expr {[mean_clock_arrival core_clk $scene] - [mean_clock_arrival axi_clk $scene]}]]
}
close $report
report_clock_latency -digits 3 >> $clock_report
report_clock_skew -digits 3 >> $clock_report
report_clock_skew -hold -digits 3 >> $clock_report
report_cts -out_file $build/reports/cts_tree.txt

save_stage cts
