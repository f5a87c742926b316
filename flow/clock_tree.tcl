# The tree step builds and repairs at ss 100 C and ff -40 C alone. Its repair on placement estimates at ss -40 C sized
# up cells that the routed wires never need and the tree came out heavier, which the 83.3 MHz power goal cannot pay
# for; routing and the ECO round repair at every slow and fast corner.
set ::env(REPAIR_CORNERS) $::env(TREE_REPAIR_CORNERS)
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
# while the tree is built it is also kept from being resized or copied.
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

# TREES
# clkbuf_16 carries the trunk from the southwest corner; the leaves take the smaller clock buffers. Leaves of up to
# 40 registers within 150 um keep the tree two levels shallower than the builder's own clusters of 6 to 9. The wide
# rule goes on the trunk after the tree is built, since timing repair has been seen to stop on a tree built under it.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list $::env(CTS_BUF_LIST) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr none {*}[hook_options clock_tree_synthesis]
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

# TREE STAGE SIZES
# A stage whose clock buffer is small for its load passes a slow edge on, and stages with slow edges slow by a
# fifth when cold where fast ones slow by a tenth (run meas2), so a branch of such stages ends late at ss -40 C.
# Each clkbuf_4 that drives more than 0.05 pF and each clkbuf_8 that drives more than 0.12 pF on placement estimates
# takes the next size that drives it within those loads.
if {$::env(CLOCK_STAGE_SIZING) eq "on"} {
    set resized 0
    set scene [sta::cmd_scene]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {__clkbuf_(4|8)$} $master -> size]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set load [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e12}]
        set target ""
        if {$size == 4 && $load > 0.05} {
            set target [expr {$load > 0.12 ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__clkbuf_8"}]
        } elseif {$size == 8 && $load > 0.12} {
            set target sky130_fd_sc_hd__clkbuf_16
        }
        if {$target ne ""} {
            replace_cell [get_cells [$inst getName]] $target
            incr resized
        }
    }
    detailed_placement
    estimate_parasitics -placement
    puts "tree stage sizes: $resized clock buffers resized for their loads"
}

# CORE AND AXI INSERTION
# The two clocks share timed paths and the specification holds their latest sinks within 0.3 ns of each other. The
# earlier tree is delayed by clock buffers in front of its mux's functional input, so that scan_clk keeps its own
# balance, until the latest sinks at ss 100 C meet within half a buffer. The heavier core_clk tree slows more when
# cold, so the gap opens again at ss -40 C; the ECO round weighs every corner on the routed wires.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
estimate_parasitics -placement
set pad_cell sky130_fd_sc_hd__clkbuf_2
set scene func_[lindex [repair_corners slow] 0]
set balanced 0
for {set pad 0} {$pad < 30} {incr pad} {
    set core [latest_clock_arrival core_clk $scene]
    set axi [latest_clock_arrival axi_clk $scene]
    set earlier [expr {$core > $axi ? "axi_clk" : "core_clk"}]
    puts [format "latest sink at %s: core_clk %.3f ns, axi_clk %.3f ns" $scene $core $axi]
    if {abs($core - $axi) < 0.08} {
        set balanced 1
        break
    }
    set mux [[driver_of [dict get $domain_roots $earlier]] getInst]
    lassign [$mux getLocation] x y
    insert_buffer -load_pins [get_pins [$mux getName]/A0] -buffer_cell $pad_cell -buffer_name ${earlier}_balance \
        -net_name ${earlier}_balanced -location [list [microns $x] [microns $y]]
    detailed_placement
    estimate_parasitics -placement
    set now [latest_clock_arrival $earlier $scene]
    set before [expr {$earlier eq "core_clk" ? $core : $axi}]
    if {$now - $before > abs($core - $axi) * 2} {
        error "a balance buffer on $earlier overshoots: [format %.3f [expr {$now - $before}]] ns for a gap of [format %.3f [expr {abs($core - $axi)}]] ns"
    }
}
if {!$balanced} {
    error "core_clk and axi_clk latest sinks are still [format %.3f [expr {abs($core - $axi)}]] ns apart after $pad balance buffers"
}
puts "core_clk - axi_clk latest sinks at [repair_corners slow]: [lmap gap [core_axi_gaps slow] {format %.3f $gap}] ns"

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
        if {$trunk && $::env(CLOCK_TRUNK_RULE) eq "wide"} {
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

# SHIFT BALANCE
# In shift every domain runs from scan_clk, and the tester times every pin against it, so the registers at the ports
# of all four domains must arrive near one mean. A domain whose tree is shorter than core_clk's is delayed on its
# own scan_clk branch, between the pin buffer and its clock mux, until its mean arrival in shift at the first slow
# repair corner lies within 0.15 ns of core_clk's. The functional trees keep only what their own sinks need.
proc shift_mean {clock} {
    set times {}
    set pins [all_registers -clock $clock -clock_pins]
    set step [expr {max(1, [llength $pins] / 400)}]
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set pin [lindex $pins $index]
        if {[[[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene shift_[lindex [repair_corners slow] 0] -digits 4 $pin]
        if {[regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        error "no register of $clock is reached by scan_clk in shift"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set scan_pad_cell sky130_fd_sc_hd__clkbuf_2
foreach clock {axi_clk rmii_ref aon_clk} {
    set mux [[driver_of [dict get $domain_roots $clock]] getInst]
    set mux_pin [get_pins [$mux getName]/A1]
    lassign [$mux getLocation] x y
    set balanced 0
    for {set pad 0} {$pad < 40} {incr pad} {
        set core [shift_mean core_clk]
        set own [shift_mean $clock]
        if {$core - $own < 0.15} {
            set balanced 1
            break
        }
        insert_buffer -load_pins $mux_pin -buffer_cell $scan_pad_cell -buffer_name ${clock}_scan_balance \
            -net_name ${clock}_scan_balanced -location [list [microns $x] [microns $y]]
        detailed_placement
        estimate_parasitics -placement
    }
    puts [format "mean arrival in shift at ss: core_clk %.3f ns, %s %.3f ns after %d scan branch buffers" \
        $core $clock $own $pad]
    if {!$balanced} {
        error "$clock is still [format %.3f [expr {$core - $own}]] ns before core_clk in shift after $pad buffers"
    }
}

report_scenes "after the tree" $timing_report
repair_timing -setup -setup_margin 0.1 {*}[hook_options repair_timing]
repair_timing -hold -hold_margin 0.1 {*}[hook_options repair_hold]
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
foreach scene [lmap corner $::repair_corners {string cat func_ $corner}] {
    foreach clock {core_clk axi_clk rmii_ref aon_clk} {
        foreach macros {0 1} {
            set line [clock_figures $clock $scene $macros]
            if {$line ne ""} {
                puts $report $line
                puts $line
            }
        }
    }
    puts $report [format "core_clk - axi_clk latest sinks at %s: %.3f ns" $scene \
        [expr {[latest_clock_arrival core_clk $scene] - [latest_clock_arrival axi_clk $scene]}]]
}
close $report
report_clock_latency -digits 3 >> $clock_report
report_clock_skew -digits 3 >> $clock_report
report_clock_skew -hold -digits 3 >> $clock_report
report_cts -out_file $build/reports/cts_tree.txt

save_stage cts
