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

# CORE AND AXI INSERTION
# The two trees are balanced on placement estimates when they are built and drift apart in routing (0.39 ns at ss in
# signoff4, core_clk the later). On the extracted wires the axi_clk tree gets clock buffers after its mux until the
# mean arrivals at ss lie within about 0.1 ns. A clkbuf_2 there adds about 0.16 ns at ss and 0.06 ns at ff, where
# the two differ by less to begin with, so the difference stays under the limit at ff and tt as well.
set fast_scene func_[lindex [repair_corners fast] 0]
set core_axi [expr {[mean_clock_arrival core_clk [balance_scene]] - [mean_clock_arrival axi_clk [balance_scene]]}]
set core_axi_fast [expr {[mean_clock_arrival core_clk $fast_scene] - [mean_clock_arrival axi_clk $fast_scene]}]
set pads [expr {$core_axi > 0.2 ? round(($core_axi - 0.05) / 0.16) : 0}]
puts [format "core_clk - axi_clk on the routed wires: %.3f ns at ss, %.3f ns at ff; %d buffers added to axi_clk" \
    $core_axi $core_axi_fast $pads]
if {$core_axi < -0.2} {
    error [format "axi_clk arrives %.3f ns after core_clk at ss" [expr {-$core_axi}]]
}
set axi_mux [$block findInst u_axi_clock_mux.mux_cell]
lassign [$axi_mux getLocation] mux_x mux_y
for {set pad 0} {$pad < $pads} {incr pad} {
    insert_buffer -net [[[$axi_mux findITerm X] getNet] getName] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
        -buffer_name axi_clk_routed_balance -net_name axi_clk_routed_balanced \
        -location [list [microns $mux_x] [microns $mux_y]]
}

# CORE_CLK SKEW
# The SRAM clock pins sit on short branches behind their own clock gates and can be the earliest core_clk sinks.
# The late arrivals are read at every repair corner, and the threshold is set at the corner where the registers'
# and SRAMs' arrivals spread the most: each SRAM clock pin whose arrival there lies more than 0.60 ns before the
# latest sink gets a clock buffer in front of it. The arrivals carry the 5% derate, so that is 0.57 ns at nominal
# delays, inside the 0.6 ns skew limit.
set widest_spread -1
foreach corner $::repair_corners {
    set corner_arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        with_output_to_variable text [list report_arrival -scene func_$corner -digits 4 $pin]
        if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            lappend corner_arrivals [list $pin $late]
        }
    }
    set times [lmap entry $corner_arrivals {lindex $entry 1}]
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "core_clk on the routed wires at %s: %d sinks, latest %.3f ns, spread %.3f ns" $corner \
        [llength $times] [tcl::mathfunc::max {*}$times] $spread]
    if {$spread > $widest_spread} {
        set widest_spread $spread
        set skew_corner $corner
        set arrivals $corner_arrivals
    }
}
set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 1}]]
set sram_pins 0
foreach entry $arrivals {
    lassign $entry pin late
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock] || $latest - $late <= 0.60} {
        continue
    }
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    insert_buffer -load_pins $pin -buffer_cell sky130_fd_sc_hd__clkbuf_2 -buffer_name sram_clock_balance \
        -net_name sram_clock_balanced -location [list [microns [$box xMin]] [microns [$box yMin]]]
    incr sram_pins
}
puts [format "core_clk on the routed wires: latest sink %.3f ns at %s, where the spread is widest; %d SRAM clock pins delayed" \
    $latest $skew_corner $sram_pins]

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
repair_timing -setup -setup_margin 0.05 {*}[hook_options repair_timing]
repair_timing -hold -hold_margin 0.08 {*}[hook_options repair_hold]

# Hold buffers go in last, and a small one can land in front of a long wire (190 fF on one in signoff4), so the
# design rules are repaired once more after them.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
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
