# PORT GROUPS
# Every port but the clocks belongs to exactly one group, and a group holds inputs or outputs only.
set port_groups {
    "RMII receive"       {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]}
    "RMII transmit"      {rmii_txd[*] rmii_tx_en[*]}
    "PHY sideband in"    {phy_lps_rx[*] phy_sleep[*] phy_wake[*]}
    "PHY sideband out"   {phy_sleep_req[*] phy_sleep_abort[*] phy_wake_fwd[*]}
    "host port in"       {host_rx_valid host_rx_first host_rx_last host_rx_data[*] host_rx_keep[*] host_tx_ready}
    "host port out"      {host_rx_ready host_tx_valid host_tx_first host_tx_last host_tx_data[*] host_tx_keep[*]}
    "AXI in"             {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
                          s_axi_arvalid s_axi_araddr[*] s_axi_rready}
    "AXI out"            {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
                          s_axi_rdata[*] s_axi_rresp[*]}
    "irq"                {irq}
    "wake_in"            {wake_in}
    "wake_out"           {wake_out}
    "test and scan in"   {test_mode scan_en scan_in[*]}
    "scan out"           {scan_out[*]}
    "resets"             {core_rst_n axi_rst_n rmii_rst_n aon_rst_n}
}
set clock_inputs {core_clk axi_clk rmii_ref aon_clk scan_clk}
set modes {func shift}
source scripts/corner_table.tcl

if {[info exists ::env(PORT_CORNER)]} {
    # LIBRARIES AND DESIGN
    # One corner per session with both modes on it, since scenes of several corners in one session mix their delays.
    # The stage's extraction is read by the corner's role, so both slow corners time the same maximum-RC wires.
    set corner $::env(PORT_CORNER)
    set liberty [corner_liberty $corner]
    set spef [corner_spef $::env(PORT_SPEF_DIR) $::env(DESIGN) $corner]
    if {![file exists $spef]} {
        error "no $spef: port margins are timed on the extracted wires of the corner only"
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
    read_db $::env(PORT_DB)
    set signal_ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend signal_ports [$bterm getName]
        }
    }

    # MODES
    # Port budgets count from the tree's mean arrival, as in the flow and at sign-off.
    set ::clock_tree_built 1
    read_sdc -mode func $::env(FUNC_SDC)
    set_mode shift
    define_scene shift_$corner -mode shift -liberty [concat $liberty $::env(MACRO_LIBS)]
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
    set_cmd_units -time ns

    # PARASITICS
    # An extraction of another layout reads with warnings only, so the nets of every port must be in its name map.
    set file [open $spef]
    set ports_in_spef 0
    while {[gets $file line] >= 0} {
        if {[regexp {^\*(PORTS)} $line]} {
            set ports_in_spef 1
        } elseif {$ports_in_spef && [regexp {^\*(D_NET|POWER_NETS|GROUND_NETS)} $line]} {
            break
        } elseif {[regexp {^\*\d+\s+(\S+)} $line -> name]} {
            set in_spef([string map {\\ ""} $name]) 1
        }
    }
    close $file
    set missing [lmap name $signal_ports {
        if {[info exists in_spef($name)]} continue
        set name
    }]
    if {[llength $missing]} {
        error "$spef lacks [llength $missing] of the ports ([lrange $missing 0 4] ...): it is not this layout's extraction"
    }
    array unset in_spef
    foreach mode $modes {
        read_spef -corner ${mode}_$corner $spef
    }

    # GROUP MEMBERSHIP
    set grouped {}
    dict for {group patterns} $port_groups {
        set directions {}
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            if {[dict exists $grouped $name]} {
                error "$name is in both $group and [dict get $grouped $name]"
            }
            dict set grouped $name $group
            dict set directions [get_property $port direction] 1
        }
        if {[dict size $directions] != 1} {
            error "$group holds [join [dict keys $directions] { and }] ports"
        }
        dict set group_direction $group [dict keys $directions]
    }
    foreach name $signal_ports {
        if {$name ni $clock_inputs && ![dict exists $grouped $name]} {
            error "$name is in no port group"
        }
    }

    # BUDGET OF A PATH
    # The constraint is read from the path's own report: a max or min delay where one applies, else the external
    # delay. An output's external delay is reported negated against the capture edge.
    proc path_budget {report direction} {
        foreach kind {max_delay min_delay} {
            if {[regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+$kind\\s*$" $report -> value]} {
                return "[string map {_ { }} $kind] $value"
            }
        }
        if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*(input|output) external delay\s*$} $report -> value]} {
            error "no constraint found in the report:\n$report"
        }
        if {$direction eq "output"} {
            set value [format %.3f [expr {$value == 0 ? 0.0 : -$value}]]
        }
        if {![regexp -line {^(?:Startpoint|Endpoint): \S+ \((?:input|output) port clocked by (\S+)\)} $report -> clock]} {
            error "no clock found for an external delay in the report:\n$report"
        }
        return "$direction delay $value ($clock)"
    }

    # WORST PATH OF EACH PORT
    set margins [open $::env(PORT_MARGINS).tmp w]
    puts $margins "grade\t$::env(SPEED_GRADE)"
    puts $margins "corner\t$corner"
    puts $margins "parasitics\t$spef"
    set count 0
    dict for {group patterns} $port_groups {
        set direction [dict get $group_direction $group]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach port [get_ports $patterns] {
            set name [get_full_name $port]
            foreach mode $modes {
                set fields [list port $name $group $mode]
                foreach delay {max min} {
                    set path_ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -scenes ${mode}_$corner]
                    if {![llength $path_ends]} {
                        lappend fields - -
                        continue
                    }
                    set worst ""
                    foreach path_end $path_ends {
                        set slack [get_property $path_end slack]
                        if {![string is double -strict $slack]} {
                            error "$name: slack '$slack' in $mode"
                        }
                        if {$worst eq "" || $slack < $worst} {
                            set worst $slack
                        }
                    }
                    with_output_to_variable report [list report_checks $side $port -path_delay $delay \
                                                        -scenes ${mode}_$corner -digits 3]
                    lappend fields [format %.4f $worst] [path_budget $report $direction]
                }
                puts $margins [join $fields \t]
                incr count
            }
        }
    }
    puts $margins "end\t$count"
    close $margins
    file rename -force $::env(PORT_MARGINS).tmp $::env(PORT_MARGINS)
    puts "port margins $corner, grade $::env(SPEED_GRADE): $count port and mode pairs timed on $spef"
    exit 0
}

# GATHER THE GRADES AND CORNERS
# Each group takes its worst port in each mode at each corner, with every budget that its ports carry. The functional
# mode is kept apart for each grade. Shift is timed at every grade too, and must give the same figures at each.
set grades $::env(PORT_GRADES)
set corners $::env(PORT_CORNERS)
set rows_of_mode [concat [lmap grade $grades {string cat "func " $grade}] shift]
set worst {}
set budgets {}
set timed {}
set shift_fields {}
foreach grade $grades {
    foreach corner $corners {
        set path [format $::env(PORT_MARGINS_PATTERN) $grade $corner]
        set file [open $path]
        set ended 0
        set count 0
        set names {}
        while {[gets $file line] >= 0} {
            set fields [split $line \t]
            if {$ended} {
                error "$path: line after the end: $line"
            }
            switch -- [lindex $fields 0] {
                grade {
                    if {[lindex $fields 1] ne $grade} {
                        error "$path: file of grade [lindex $fields 1]"
                    }
                }
                corner {
                    if {[lindex $fields 1] ne $corner} {
                        error "$path: file of corner [lindex $fields 1]"
                    }
                }
                parasitics {
                    dict set parasitics $corner [lindex $fields 1]
                }
                port {
                    if {[llength $fields] != 8} {
                        error "$path: unparsed line: $line"
                    }
                    lassign $fields - name group mode setup setup_budget hold hold_budget
                    if {![dict exists $port_groups $group] || $mode ni $modes} {
                        error "$path: unparsed line: $line"
                    }
                    set row [expr {$mode eq "func" ? "func $grade" : $mode}]
                    if {$mode eq "shift"} {
                        set shift_key [list $corner $name]
                        if {[dict exists $shift_fields $shift_key] && [dict get $shift_fields $shift_key] ne $fields} {
                            error "$path: $name in shift differs from the first grade's: $line"
                        }
                        dict set shift_fields $shift_key $fields
                    }
                    foreach {check slack budget} [list setup $setup $setup_budget hold $hold $hold_budget] {
                        if {$slack eq "-"} {
                            continue
                        }
                        if {![string is double -strict $slack]} {
                            error "$path: unparsed line: $line"
                        }
                        set key [list $group $row $check $corner]
                        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                            dict set worst $key [list $slack $name]
                        }
                        if {![dict exists $budgets [list $group $row $check]]
                            || $budget ni [dict get $budgets [list $group $row $check]]} {
                            dict lappend budgets [list $group $row $check] $budget
                        }
                    }
                    dict set names $name 1
                    if {$setup ne "-" || $hold ne "-"} {
                        dict set timed $name 1
                    }
                    incr count
                }
                end {
                    if {[lindex $fields 1] != $count} {
                        error "$path: end line counts [lindex $fields 1] pairs, the file holds $count"
                    }
                    set ended 1
                }
                default {
                    error "$path: unparsed line: $line"
                }
            }
        }
        close $file
        if {!$ended} {
            error "$path: the file has no end line"
        }
        if {[info exists first_seen] && [dict keys $names] ne $first_seen} {
            error "$path: not the ports of grade [lindex $grades 0] at [lindex $corners 0]"
        }
        set first_seen [dict keys $names]
    }
}

# TABLE
# One row for each group in each mode, the functional mode once for each grade; a check that no port of the group
# has in that mode reads "not timed".
proc simple_table {header rows} {
    set widths {}
    foreach column [lsearch -all $header *] {
        set width 0
        foreach line [concat [list $header] $rows] {
            set width [expr {max($width, [string length [lindex $line $column]])}]
        }
        lappend widths $width
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach line [concat [list $header] $rows] {
        set cells {}
        foreach text $line width $widths {
            lappend cells [format %-*s $width $text]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {$line eq $header} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

set header [list Group Mode "Setup budget" "Hold budget"]
foreach check {setup hold} {
    foreach corner $corners {
        lappend header "[string totitle $check] [corner_label $corner]"
    }
}
lappend header "Least setup slack at" "Least hold slack at"
set rows {}
set negative {}
dict for {group patterns} $port_groups {
    foreach row $rows_of_mode {
        set line [list $group $row]
        foreach check {setup hold} {
            set key [list $group $row $check]
            lappend line [expr {[dict exists $budgets $key] ? [join [dict get $budgets $key] ", "] : "none"}]
        }
        foreach check {setup hold} {
            set least($check) ""
            foreach corner $corners {
                set key [list $group $row $check $corner]
                if {![dict exists $worst $key]} {
                    lappend line "not timed"
                    continue
                }
                lassign [dict get $worst $key] slack name
                lappend line [format %.3f $slack]
                if {$least($check) eq "" || $slack < [lindex $least($check) 0]} {
                    set least($check) [list $slack "$name ([corner_label $corner])"]
                }
                if {$slack < 0} {
                    lappend negative "$group $row $check $corner [format %.3f $slack] at $name"
                }
            }
        }
        lappend line [lindex $least(setup) 1] [lindex $least(hold) 1]
        lappend rows $line
    }
}

set table [open $::env(PORT_TABLE).tmp w]
puts $table ".. Generated by scripts/port_report.tcl from the final layout of commit $::env(PORT_COMMIT) with its\n   extractions ([join [lsort -unique [dict values $parasitics]] {, }]): make port-report"
puts $table ""
puts $table "All slacks are in ns. The rows [join [lmap grade $grades {string cat "func " $grade}] { and }] time the functional\
             mode at speed grade [join $grades { and }], each with that grade's constraints and budgets, and shift gives\
             the same figures at every grade."
puts $table ""
puts $table [simple_table $header $rows]
set untimed [lmap name $first_seen {
    if {[dict exists $timed $name]} continue
    set name
}]
if {[llength $untimed]} {
    puts $table ""
    puts $table "Timed in neither mode: [join $untimed {, }]."
}
close $table
file rename -force $::env(PORT_TABLE).tmp $::env(PORT_TABLE)
foreach line $negative {
    puts "negative: $line"
}
if {[llength $untimed]} {
    puts "port margins: timed in neither mode: [join $untimed {, }]"
}
puts "port margins: [llength $rows] rows over [join $corners {, }] at grades [join $grades {, }], [llength $negative] negative"
