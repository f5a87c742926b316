source scripts/corner_table.tcl

if {[info exists ::env(RISK_CORNER)]} {
    # LIBRARIES AND DESIGN
    # One corner of the table per session, both modes on it. The SRAMs have a typical view only, which every corner
    # reads.
    set corner $::env(RISK_CORNER)
    set liberty [corner_liberty $corner]
    set spef [corner_spef $::env(RISK_SPEF_DIR) $::env(DESIGN) $corner]
    if {![file exists $spef]} {
        error "no $spef: the figures at [corner_label $corner] are taken on the extracted wires of its role only"
    }
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    define_corners func_$corner
    read_liberty -corner func_$corner $liberty
    foreach macro_liberty $::env(MACRO_LIBS) {
        read_liberty -corner func_$corner $macro_liberty
    }
    read_db $::env(RISK_DB)
    set block [ord::get_db_block]

    # MODES
    set ::clock_tree_built 1
    read_sdc -mode func $::env(FUNC_SDC)
    set_mode shift
    define_scene shift_$corner -mode shift -liberty [concat $liberty $::env(MACRO_LIBS)]
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
    set_cmd_units -time ns

    # PARASITICS
    # An extraction of another layout reads with warnings only, so every hold buffer must be in its name map.
    set hold_buffers [lmap inst [$block getInsts] {expr {[regexp {^hold\d+$} [$inst getName]] ? [$inst getName] : [continue]}}]
    if {![llength $hold_buffers]} {
        error "no hold<N> buffer in $::env(RISK_DB)"
    }
    set file [open $spef]
    set in_name_map 0
    while {[gets $file line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set in_name_map 1
        } elseif {[regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
            break
        } elseif {$in_name_map && [regexp {^\*\d+\s+(\S+)} $line -> name]} {
            set in_spef([string map {\\ ""} $name]) 1
        }
    }
    close $file
    set missing [lmap name $hold_buffers {expr {[info exists in_spef($name)] ? [continue] : $name}}]
    if {!$in_name_map || [llength $missing]} {
        error "$spef lacks [llength $missing] of [llength $hold_buffers] hold buffers: it is not this layout's extraction"
    }
    array unset in_spef
    foreach scene [list func_$corner shift_$corner] {
        read_spef -corner $scene $spef
    }

    # DERATES
    # The margin left on the macros' own arcs is read from the constraints, so the report follows any change there.
    set constraints [open $::env(RISK_DERATE_SDC)]
    set text [read $constraints]
    close $constraints
    foreach side {early late} {
        if {![regexp "set_timing_derate -$side -cell_delay (\\S+)\\s*\n" $text -> cell_derate($side)]} {
            error "no $side cell derate in $::env(RISK_DERATE_SDC)"
        }
        set macro_derates [lsort -unique [regexp -all -inline -- \
            "set_timing_derate -$side -cell_delay \\S+ \\\[get_lib_cells \\*/sky130_sram_\\w+\\\]" $text]]
        set values [lsort -unique [lmap line $macro_derates {lindex $line 3}]]
        if {[llength $macro_derates] != 2 || [llength $values] != 1} {
            error "the two SRAM macros need one $side derate in $::env(RISK_DERATE_SDC), found {$macro_derates}"
        }
        set derate($side) $values
    }

    set figures [open $::env(RISK_FIGURES).tmp w]
    puts $figures "written by\tscripts/risk_report.tcl"
    puts $figures "corner\t$corner"
    puts $figures "layout\t$::env(RISK_DB)\t[clock format [file mtime $::env(RISK_DB)] -format {%Y-%m-%d %H:%M} -gmt 1]"
    puts $figures "parasitics\t$spef"
    puts $figures "derate\t$derate(early)\t$derate(late)\t$cell_derate(early)\t$cell_derate(late)"

    # Layout names may keep the netlist's escapes, which the timer's names lack.
    proc sta_name {name} {
        string map {\\ "" [ \\[ ] \\] * \\* ? \\?} $name
    }

    proc instance_of {pin} {
        regsub {/[^/]+$} [get_full_name $pin] {}
    }

    proc one_path {scene delay args} {
        lindex [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -scenes $scene] 0
    }

    proc slack_of {path_end what} {
        if {$path_end eq ""} {
            error "$what: no timed path"
        }
        set slack [get_property $path_end slack]
        if {![string is double -strict $slack]} {
            error "$what: slack '$slack'"
        }
        return $slack
    }

    # Early and late arrival of the clock's edge at a pin, from the rising or falling edge of the source.
    proc clock_arrival {pin scene clock {edge ^}} {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        set mark [expr {$edge eq "^" ? "\\^" : "v"}]
        if {![regexp "\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
            error "no arrival of $clock $edge at [get_full_name $pin] in $scene"
        }
        if {[string is double -strict $rise_early]} {
            return [list $rise_early $rise_late]
        }
        if {[string is double -strict $fall_early]} {
            return [list $fall_early $fall_late]
        }
        error "no arrival of $clock $edge at [get_full_name $pin] in $scene"
    }

    proc clock_of {pin} {
        set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
        if {[llength $clocks] != 1} {
            error "[get_full_name $pin] is reached by {$clocks} in func"
        }
        return $clocks
    }

    # {count delay names} of the hold<N> buffers on a path, delay being their own arcs.
    proc hold_cells {path_end} {
        set count 0
        set delay 0.0
        set names {}
        set previous ""
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            set inst [instance_of $pin]
            if {$previous ne "" && [lindex $previous 0] eq $inst && [regexp {^hold\d+$} $inst]} {
                set delay [expr {$delay + [get_property $point arrival] - [lindex $previous 1]}]
                incr count
                lappend names $inst
            }
            set previous [list $inst [get_property $point arrival]]
        }
        return [list $count $delay $names]
    }

    # RMII RECEIVE PINS
    # Each pin's hold path to its pin register, the rmii_ref arrival at that register, and the cells between the
    # two. The outside delay counts from the clock pin, so the tree's insertion comes straight off the hold slack.
    puts $figures "section\trmii"
    set rmii_count 0
    foreach pattern {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]} {
        set ports [get_ports $pattern]
        if {![llength $ports]} {
            error "no port $pattern"
        }
        foreach port $ports {
            set name [get_full_name $port]
            set hold [one_path func_$corner min -from $port]
            set hold_slack [slack_of $hold "$name hold"]
            set setup_slack [slack_of [one_path func_$corner max -from $port] "$name setup"]
            set capture [get_property $hold endpoint_clock_pin]
            lassign [clock_arrival $capture func_$corner rmii_ref] early late
            set points [get_property $hold points]
            set cells {}
            set previous ""
            foreach point $points {
                set inst [instance_of [get_property $point pin]]
                if {$inst ne $previous && ![get_property [get_property $point pin] is_port]} {
                    lappend cells $inst
                }
                set previous $inst
            }
            set register [lindex $cells end]
            set cells [lrange $cells 0 end-1]
            set masters [lmap cell $cells {string map {sky130_fd_sc_hd__ ""} [get_property [get_cells [sta_name $cell]] ref_name]}]
            lassign [hold_cells $hold] count delay
            set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
            puts $figures [join [list rmii $name $register [format %.4f $hold_slack] [format %.4f $setup_slack] \
                [format %.4f $early] [format %.4f $late] [llength $cells] $count [format %.4f $delay] [format %.4f $wire] \
                [join $masters ,]] \t]
            incr rmii_count
        }
    }
    puts $figures "end\trmii\t$rmii_count"

    # LOCKUP LATCHES
    # Each step from one domain to the next in shift: the last flop into the latch, and the latch into the first flop
    # of the next domain. The tree difference is the scan_clk arrival at the next flop less that at the last one.
    puts $figures "section\tlockup"
    set latches [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[regexp {^scan_lockup_\d+_\d+$} [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {![llength $latches]} {
        error "no scan_lockup_<chain>_<step> latch in $::env(RISK_DB)"
    }
    foreach latch $latches {
        regexp {^scan_lockup_(\d+)_(\d+)$} $latch -> chain step
        set cell [[[$block findInst $latch] getMaster] getName]
        set into [one_path shift_$corner min -to [get_pins $latch/D]]
        set into_slack [slack_of $into "$latch D hold"]
        set last [instance_of [get_property $into startpoint]]
        set out [one_path shift_$corner min -through [get_pins $latch/Q]]
        set out_slack [slack_of $out "$latch Q hold"]
        set out_setup [slack_of [one_path shift_$corner max -through [get_pins $latch/Q]] "$latch Q setup"]
        set next [instance_of [get_property $out endpoint]]
        set last_clock [get_pins -of_objects [get_cells [sta_name $last]] -filter is_register_clock]
        set next_clock [get_pins -of_objects [get_cells [sta_name $next]] -filter is_register_clock]
        set from [clock_of [get_pins $latch/GATE_N]]
        if {[clock_of $last_clock] ne $from} {
            error "$latch opens on $from but follows $last of [clock_of $last_clock]"
        }
        set to [clock_of $next_clock]
        set difference [expr {[tcl::mathop::+ {*}[clock_arrival $next_clock shift_$corner scan_clk]] / 2
                              - [tcl::mathop::+ {*}[clock_arrival $last_clock shift_$corner scan_clk]] / 2}]
        puts $figures [join [list lockup $latch $cell $chain $from $to $last $next [format %.4f $into_slack] \
            [format %.4f $out_slack] [format %.4f $out_setup] [format %.4f $difference]] \t]
    }
    puts $figures "end\tlockup\t[llength $latches]"

    # SCAN_CLK INTO EACH DOMAIN
    # The sinks are the scan flops and lockup latches, by their clock in func. Insertion is midway between the early
    # and late arrival in shift, which is the underated delay for even derates. Stages are the cells from the
    # scan_clk port to the sink: the port buffer, the clock mux on its test input, tree buffers and clock gates.
    puts $figures "section\tscan_tree"
    proc stages_to {iterm} {
        set net [$iterm getNet]
        if {[info exists ::stages([$net getName])]} {
            return $::stages([$net getName])
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            if {[lsearch -exact [lmap port [$net getBTerms] {$port getName}] scan_clk] < 0} {
                error "the clock of [[$iterm getInst] getName] starts at [$net getName], not at scan_clk"
            }
            set count 0
        } else {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set inputs [lmap other [$inst getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
            if {[regexp {__mux2} $master]} {
                set input [$inst findITerm A1]
            } elseif {[$inst findITerm CLK] ne "NULL"} {
                set input [$inst findITerm CLK]
            } elseif {[llength $inputs] == 1} {
                set input [lindex $inputs 0]
            } else {
                error "clock path through [$inst getName] ($master) with [llength $inputs] inputs"
            }
            set count [expr {[stages_to $input] + 1}]
        }
        set ::stages([$net getName]) $count
        return $count
    }
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" && ![regexp {^scan_lockup_} [$inst getName]]} {
            continue
        }
        # Spare flip-flops are on no chain and have their clock tied low.
        if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set pin [get_pins -of_objects [get_cells [sta_name $name]] -filter is_register_clock]
        if {[llength $pin] != 1} {
            error "$name has [llength $pin] register clock pins"
        }
        set domain [clock_of $pin]
        set insertion [expr {[tcl::mathop::+ {*}[clock_arrival $pin shift_$corner scan_clk]] / 2}]
        lappend sinks($domain) [list $insertion [stages_to [$inst findITerm [get_property $pin lib_pin_name]]] $name]
    }
    foreach domain {core_clk axi_clk rmii_ref aon_clk} {
        if {![info exists sinks($domain)]} {
            error "no scan register of $domain"
        }
        set by_insertion [lsort -real -index 0 $sinks($domain)]
        set stage_counts [lsort -integer [lmap sink $sinks($domain) {lindex $sink 1}]]
        set mean [expr {[tcl::mathop::+ {*}[lmap sink $sinks($domain) {lindex $sink 0}]] / [llength $sinks($domain)]}]
        lassign [lindex $by_insertion end] latest latest_stages latest_sink
        puts $figures [join [list tree $domain [llength $sinks($domain)] [format %.4f [lindex $by_insertion 0 0]] \
            [format %.4f $mean] [format %.4f $latest] [lindex $stage_counts 0] [lindex $stage_counts end] $latest_stages \
            $latest_sink] \t]
    }
    puts $figures "end\tscan_tree\t4"

    # MACRO PINS
    # The worst hold and setup path into each macro's inputs and out of its read data. Into a macro the check is
    # the typical view's own, which no derate touches. Out of it, the derate scales the typical clock-to-output
    # delay, so the figure beside the slack is that delay with the derate taken off.
    puts $figures "section\tmacro"
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [string map {\\ ""} [$inst getName]]
        }
    }
    if {![llength $macros]} {
        error "no macro in $::env(RISK_DB)"
    }
    foreach macro [lsort $macros] {
        set cell [get_cells [sta_name $macro]]
        set master [get_property $cell ref_name]
        set inputs {}
        set outputs {}
        foreach pin [get_pins -of_objects $cell] {
            set name [get_property $pin lib_pin_name]
            if {[get_property $pin direction] eq "input" && ![regexp {^clk} $name]} {
                lappend inputs $pin
            } elseif {[get_property $pin direction] eq "output"} {
                lappend outputs $pin
            }
        }
        foreach {delay check} {min hold max setup} {
            set path_end [one_path func_$corner $delay -to $inputs]
            set slack [slack_of $path_end "$macro inputs $check"]
            with_output_to_variable text [list report_checks -to [get_property $path_end endpoint] -path_delay $delay \
                                               -scenes func_$corner -digits 4]
            if {![regexp "(\\S+)\\s+\\S+\\s+library $check time" $text -> library]} {
                error "$macro: no library $check time in the report of its worst $check path"
            }
            # The report subtracts a setup time from the required time, so its column shows it negated.
            if {$check eq "setup"} {
                set library [format %.4f [expr {-$library}]]
            }
            puts $figures [join [list macro $macro $master into $check [format %.4f $slack] \
                [instance_of [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
                $library] \t]

            set path_end ""
            foreach output $outputs {
                set candidate [one_path func_$corner $delay -through $output]
                if {$candidate ne "" && ($path_end eq "" || [get_property $candidate slack] < [get_property $path_end slack])} {
                    set path_end $candidate
                }
            }
            set slack [slack_of $path_end "$macro outputs $check"]
            set output [get_property [lindex [get_property $path_end points] 0] pin]
            if {![regexp {/dout(\d+)\[\d+\]$} [get_full_name $output] -> port]} {
                error "$macro: worst $check path starts at [get_full_name $output], not at a dout pin"
            }
            set clock [get_name [get_property $path_end startpoint_clock]]
            lassign [clock_arrival [get_pins [sta_name $macro]/clk$port] func_$corner $clock v] early late
            set launch [expr {$check eq "hold" ? $early : $late}]
            set arc [expr {[get_property [lindex [get_property $path_end points] 0] arrival] - $launch}]
            set typical [expr {$arc / ($check eq "hold" ? $derate(early) : $derate(late))}]
            puts $figures [join [list macro $macro $master from $check [format %.4f $slack] [get_full_name $output] \
                [get_full_name [get_property $path_end endpoint]] [format %.4f $arc] [format %.4f $typical]] \t]
        }
    }
    puts $figures "end\tmacro\t[expr {4 * [llength $macros]}]"

    # BUFFER WRITE AND READ PATHS
    # Every timed pin of the six bank macros: the write port from the arbiter's steering, the read address and
    # select, and the read data into the registers beside each macro. Tied pins have no path and are left out.
    puts $figures "section\tbuffer"
    set banks [lsort [lmap macro $macros {expr {[regexp {^u_buffer\.bank\[\d\]\.(low|high)\.macro$} $macro] ? $macro : [continue]}}]]
    if {[llength $banks] != 6} {
        error "[llength $banks] bank macros under u_buffer, not six"
    }
    set buffer_count 0
    foreach macro $banks {
        set groups {write {^(csb0|addr0\[\d+\]|din0\[\d+\])$} read_address {^(csb1|addr1\[\d+\])$} read_data {^dout1\[\d+\]$}}
        foreach {group pattern} $groups {
            set pins [lmap pin [get_pins -of_objects [get_cells [sta_name $macro]]] {
                expr {[regexp $pattern [get_property $pin lib_pin_name]] ? $pin : [continue]}
            }]
            if {![llength $pins]} {
                error "$macro has no $group pin"
            }
            set option [expr {$group eq "read_data" ? "-through" : "-to"}]
            foreach pin $pins {
                set name [get_full_name $pin]
                set setup [one_path func_$corner max $option $pin]
                set setup_slack [slack_of $setup "$name setup"]
                set hold_slack [slack_of [one_path func_$corner min $option $pin] "$name hold"]
                lassign [hold_cells $setup] count delay names
                set other [expr {$group eq "read_data" ? [get_full_name [get_property $setup endpoint]]
                                                       : [instance_of [get_property $setup startpoint]]}]
                puts $figures [join [list buffer $group $name [format %.4f $setup_slack] [format %.4f $hold_slack] $count \
                    [format %.4f $delay] $other [join $names ,]] \t]
                incr buffer_count
            }
        }
    }
    puts $figures "end\tbuffer\t$buffer_count"
    puts $figures "end\t$corner"
    close $figures
    file rename -force $::env(RISK_FIGURES).tmp $::env(RISK_FIGURES)
    puts "risk figures [corner_label $corner]: $rmii_count RMII pins, [llength $latches] lockup latches, [llength $macros] macros,\
          $buffer_count bank pins"
    exit 0
}

# GATHER THE CORNERS
# Every section of every corner must be present and whole; the summary quotes them side by side.
set corners $::env(RISK_CORNERS)
if {![llength $corners]} {
    error "RISK_CORNERS names no corner"
}
foreach corner $corners {
    set label($corner) [corner_label $corner]
}
set sections {rmii lockup scan_tree macro buffer}
set fields {rmii 12 lockup 12 tree 10 macro {9 10} buffer 9}
foreach corner $corners {
    set name $::env(RISK_CHECK_DIR)/risk_$corner.txt
    set file [open $name]
    set section ""
    set done {}
    set ended 0
    while {[gets $file line] >= 0} {
        set row [split $line \t]
        set key [lindex $row 0]
        if {$ended} {
            error "$name: line after the end: $line"
        }
        if {[dict exists $fields $key]} {
            if {[llength $row] ni [dict get $fields $key] || $section ne [dict get {rmii rmii lockup lockup tree scan_tree
                                                                                    macro macro buffer buffer} $key]} {
                error "$name: unparsed line: $line"
            }
            lappend rows($corner,$section) [lrange $row 1 end]
            continue
        }
        switch -- $key {
            corner {
                if {[lindex $row 1] ne $corner} {
                    error "$name: corner [lindex $row 1]"
                }
            }
            {written by} {
            }
            layout {
                set layout($corner) [lrange $row 1 end]
            }
            parasitics {
                set parasitics($corner) [lindex $row 1]
            }
            derate {
                set derates [lrange $row 1 end]
            }
            section {
                set section [lindex $row 1]
                set rows($corner,$section) {}
            }
            end {
                if {[lindex $row 1] eq $corner} {
                    set ended 1
                } elseif {[lindex $row 1] ne $section || [llength $rows($corner,$section)] != [lindex $row 2]} {
                    error "$name: section $section ends as [lrange $row 1 end] after [llength $rows($corner,$section)] lines"
                } else {
                    lappend done $section
                    set section ""
                }
            }
            default {
                error "$name: unparsed line: $line"
            }
        }
    }
    close $file
    if {!$ended} {
        error "$name is cut short"
    }
    foreach section $sections {
        if {$section ni $done} {
            error "$name has no $section section"
        }
    }
}
foreach corner [lrange $corners 1 end] {
    if {$layout($corner) ne $layout([lindex $corners 0])} {
        error "corners timed on different layouts: $layout($corner), $layout([lindex $corners 0])"
    }
}

proc worst {rows index} {
    lindex [lsort -real -index $index $rows] 0
}

proc spread {values {digits 2}} {
    set values [lsort -real $values]
    set low [format %.${digits}f [lindex $values 0]]
    set high [format %.${digits}f [lindex $values end]]
    expr {$low eq $high ? $low : "$low to $high"}
}

set report [open $::env(RISK_SUMMARY).tmp w]
lassign $layout([lindex $corners 0]) layout_file layout_time
puts $report "Known risks on $::env(RISK_RUN) ($layout_file, $layout_time UTC)"
puts $report "Written by scripts/risk_report.tcl."
puts $report "corners [join [lmap corner $corners {format "%s (%s)" $label($corner) $corner}] {, }]"
puts $report "extractions [join [lmap corner $corners {set parasitics($corner)}] {, }]"
lassign $derates macro_early macro_late cell_early cell_late
puts $report "derates from the constraints: cells and nets $cell_early / $cell_late, SRAM macros $macro_early / $macro_late"
puts $report ""

# RMII
puts $report "RMII RECEIVE PINS (func, hold at the pin register; insertion is the derated late rmii_ref arrival there)"
puts $report [format "%-9s %5s %-26s %-15s %-9s %-15s %-18s %s" corner pins "worst hold slack (pin)" "insertion, ns" \
    "hold bufs" "their delay, ns" "slack less delay" "worst setup slack"]
foreach corner $corners {
    set pins $rows($corner,rmii)
    set low [worst $pins 2]
    set bare [lmap pin $pins {expr {[lindex $pin 2] - [lindex $pin 8]}}]
    puts $report [format "%-9s %5d %-26s %-15s %-9s %-15s %-18s %.2f" $label($corner) [llength $pins] \
        "[format %.2f [lindex $low 2]] ([lindex $low 0])" [spread [lmap pin $pins {lindex $pin 5}]] \
        [spread [lmap pin $pins {lindex $pin 7}] 0] [spread [lmap pin $pins {lindex $pin 8}]] [spread $bare] \
        [lindex [worst $pins 3] 3]]
}
set first [lindex $corners 0]
set cell_mix {}
foreach pin $rows($first,rmii) {
    foreach master [split [lindex $pin 10] ,] {
        dict incr cell_mix $master
    }
}
puts $report "cells between pin and register: [join [lmap {master count} $cell_mix {expr {"$count $master"}}] {, }]"
puts $report ""

# SCAN
puts $report "LOCKUP LATCHES (shift, hold slack in ns; tree difference is scan_clk at the next flop less at the last one)"
puts $report "each column gives the corners in the order [join [lmap corner $corners {set label($corner)}] { / }]"
puts $report [format "%-18s %-11s %-20s %-32s %-32s %-32s %s" latch cell step "into latch" "latch to next" "difference" \
    "last flop -> next flop"]
foreach row $rows($first,lockup) {
    lassign $row latch cell chain from to last next
    set into {}
    set out {}
    set difference {}
    foreach corner $corners {
        set match [lsearch -inline -index 0 $rows($corner,lockup) $latch]
        if {$match eq "" || [lrange $match 0 6] ne [lrange $row 0 6]} {
            error "$latch differs at $corner"
        }
        lappend into [format %.2f [lindex $match 7]]
        lappend out [format %.2f [lindex $match 8]]
        lappend difference [format %+.2f [lindex $match 10]]
    }
    puts $report [format "%-18s %-11s %-20s %-32s %-32s %-32s %s" $latch [string map {sky130_fd_sc_hd__ ""} $cell] \
        "$from > $to" [join $into /] [join $out /] [join $difference /] "$last -> $next"]
}
set chain_report $::env(RISK_SCAN_CHAINS)
set changes 0
set file [open $chain_report]
while {[gets $file line] >= 0} {
    if {![regexp {clock changes (\d+)} $line -> count]} {
        error "$chain_report: unparsed line: $line"
    }
    incr changes $count
}
close $file
if {$changes != [llength $rows($first,lockup)]} {
    error "$chain_report counts $changes clock changes, the layout has [llength $rows($first,lockup)] lockup latches"
}
puts $report "[llength $rows($first,lockup)] latches, as many as the clock changes in $chain_report"
puts $report ""
puts $report "SCAN_CLK INTO EACH DOMAIN (shift, underated insertion in ns; stages from the scan_clk port)"
puts $report [format "%-9s %-9s %6s %-22s %-8s %-9s %s" corner domain sinks "min / mean / max" spread stages "latest sink"]
foreach corner $corners {
    foreach row $rows($corner,scan_tree) {
        lassign $row domain count low mean high fewest most latest_stages latest
        puts $report [format "%-9s %-9s %6d %-22s %-8.2f %-9s %s" $label($corner) $domain $count \
            [format "%.2f / %.2f / %.2f" $low $mean $high] [expr {$high - $low}] \
            "$fewest-$most" "$latest ($latest_stages stages)"]
    }
    set means [lmap row $rows($corner,scan_tree) {lindex $row 3}]
    puts $report [format "%-9s domain means within %.2f ns" $label($corner) [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}
if {[file exists $::env(RISK_SCAN_LOG)]} {
    set file [open $::env(RISK_SCAN_LOG)]
    set lines [lmap line [split [read $file] \n] {expr {[regexp {^SCAN (SHIFT|shifting)} $line] ? $line : [continue]}}]
    close $file
    set age [clock format [file mtime $::env(RISK_SCAN_LOG)] -format {%Y-%m-%d %H:%M} -gmt 1]
    puts $report "scan shift simulation ($::env(RISK_SCAN_LOG), $age UTC): [join $lines {; }]"
} else {
    puts $report "scan shift simulation: no $::env(RISK_SCAN_LOG)"
}
puts $report ""

# MACROS
# Into a macro the slack is the margin on the typical check. Out of it, hold fails once the real clock-to-output
# delay is shorter than the typical one less the slack over the derate, and setup once it is longer than that plus.
puts $report "SRAM MACROS (func; estimates, every macro figure rests on the typical view; derate $macro_early / $macro_late on the macros)"
puts $report [format "%-9s %-5s %-5s %-9s %-44s %s" corner check side slack "worst pin" "margin"]
foreach corner $corners {
    foreach check {hold setup} {
        foreach side {into from} {
            set candidates [lmap row $rows($corner,macro) {
                expr {[lindex $row 2] eq $side && [lindex $row 3] eq $check ? $row : [continue]}
            }]
            set row [worst $candidates 4]
            lassign $row macro master - - slack start end value typical
            if {$side eq "into"} {
                set margin [format "typical %s time %.3f ns, so the real one may be up to %.3f ns" $check $value \
                    [expr {$value + $slack}]]
                set where $end
            } elseif {$check eq "hold" && $slack >= $value} {
                set margin [format "clk to dout %.3f ns typical, %.3f ns derated: holds even with no delay at all" \
                    $typical $value]
                set where $start
            } elseif {$check eq "hold"} {
                set margin [format "clk to dout %.3f ns typical, %.3f ns derated: holds while the real one is above %.3f ns" \
                    $typical $value [expr {$value - $slack}]]
                set where $start
            } else {
                set margin [format "clk to dout %.3f ns typical, %.3f ns derated: meets setup up to %.3f ns (%.1f x typical)" \
                    $typical $value [expr {$value + $slack}] [expr {($value + $slack) / $typical}]]
                set where $start
            }
            puts $report [format "%-9s %-5s %-5s %-9.3f %-44s %s" $label($corner) $check $side $slack $where $margin]
        }
    }
}
puts $report ""

# BUFFER
puts $report "BUFFER BANKS (func; setup path per pin, with the hold<N> buffers on it)"
puts $report [format "%-9s %-13s %5s %-13s %-12s %-20s %-10s %-18s %s" corner group pins "worst setup" "worst hold" \
    "pins with hold bufs" "hold bufs" "most delay on one" "slack of that path"]
foreach corner $corners {
    foreach group {write read_address read_data} {
        set pins [lmap row $rows($corner,buffer) {expr {[lindex $row 0] eq $group ? $row : [continue]}}]
        set buffered [lmap row $pins {expr {[lindex $row 4] > 0 ? $row : [continue]}}]
        set names {}
        foreach row $buffered {
            lappend names {*}[split [lindex $row 7] ,]
        }
        set most [lindex [lsort -real -decreasing -index 5 $pins] 0]
        puts $report [format "%-9s %-13s %5d %-13.3f %-12.3f %-20d %-10d %-18s %.3f" $label($corner) $group [llength $pins] \
            [lindex [worst $pins 2] 2] [lindex [worst $pins 3] 3] [llength $buffered] [llength [lsort -unique $names]] \
            [format %.3f [lindex $most 5]] [lindex $most 2]]
    }
}
close $report
file rename -force $::env(RISK_SUMMARY).tmp $::env(RISK_SUMMARY)
