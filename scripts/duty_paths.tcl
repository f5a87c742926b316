# LIBRARIES AND DESIGN
# One session on one corner of the table, functional mode, at the grade that SPEED_GRADE names. A stage after the
# tree is timed with propagated clocks, on the extraction of the corner's role where a folder is given; a placed
# stage with ideal clocks.
if {![file exists $::env(DUTY_DB)]} {
    error "no $::env(DUTY_DB)"
}
source scripts/corner_table.tcl
set corner $::env(DUTY_CORNER)
set cell_liberty [corner_liberty $corner]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
define_corners func_$corner
read_liberty -corner func_$corner $cell_liberty
foreach liberty $::env(MACRO_LIBS) {
    read_liberty -corner func_$corner $liberty
}
read_db $::env(DUTY_DB)
if {$::env(DUTY_TREE) eq "built"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
if {$::env(DUTY_SPEF_DIR) ne ""} {
    set spef [corner_spef $::env(DUTY_SPEF_DIR) $::env(DESIGN) $corner]
    if {![file exists $spef]} {
        error "no extraction for $corner: $spef"
    }
    read_spef $spef
    set parasitics "extracted ($spef)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set_cmd_units -time ns

# QUERIES
# The path groups of the clocks, the clock gates and the asynchronous checks take their clock edges into account.
# A set_max_delay -ignore_clock_latency bound (group "path delay") takes no edge, so it is counted apart.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {![llength $clocks]} {
    error "the functional constraints create no clock"
}
set edge_groups [concat $clocks [list "gated clock" asynchronous]]
set most_ends 1000000
set opposite {rise fall fall rise}

proc query {what args} {
    if {[catch {find_timing_paths -path_delay max -group_path_count $::most_ends -endpoint_path_count 1 \
                    -unique_paths_to_endpoint {*}$args} paths]} {
        error "$what: the query failed: $paths"
    }
    if {[llength $paths] >= $::most_ends} {
        error "$what: $::most_ends ends or more, the list is cut short"
    }
    return $paths
}

# The worst path into one end from one edge of a clock, as the timer reports it: the launch and capture edges, the
# uncertainty applied and the slack.
proc edges_of {what launch edge end} {
    if {[catch {with_output_to_variable text {
                    report_checks -path_delay max -${edge}_from [get_clocks $launch] -to $end \
                        -path_group $::edge_groups -format full -digits 3
                }} message]} {
        error "$what: report_checks failed: $message"
    }
    set found [regexp -all -inline {clock (\S+) \((rise|fall) edge\)} $text]
    if {[llength $found] < 6} {
        puts $text
        error "$what: no launch and capture edge in the report above"
    }
    lassign $found - launch_clock launch_edge - capture_clock capture_edge
    if {$launch_clock ne $launch || $launch_edge ne $edge} {
        error "$what: the report launches on $launch_clock $launch_edge, not $launch $edge"
    }
    if {![regexp -line {^\s*-?([0-9.]+)\s+-?[0-9.]+\s+(?:inter-clock|clock) uncertainty$} $text -> uncertainty]} {
        puts $text
        error "$what: no clock uncertainty in the report above"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)$} $text -> slack]} {
        puts $text
        error "$what: no slack in the report above"
    }
    return [list $capture_clock $capture_edge $uncertainty $slack]
}

# Bit indices, the register's cell suffix and the numbers of inserted cells are left out of a group's name.
proc group_of {name} {
    regsub {\$_[A-Za-z0-9_]*/} $name / name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    regsub {(_[0-9]+)+/} $name {_*/} name
    return $name
}

# EDGE-TRIGGERED ENDS
# The timer files a latch input under its closing edge, so these queries find the flip-flops, macros and gates.
set ends {}
foreach launch $clocks {
    foreach capture $clocks {
        foreach {from to} $opposite {
            set what "$launch $from to $capture $to"
            set paths [query $what -${from}_from [get_clocks $launch] -${to}_to [get_clocks $capture] \
                           -path_group $edge_groups]
            foreach path $paths {
                dict set ends [list $launch $from $capture $to] [get_full_name [get_property $path endpoint]] \
                    [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
            }
        }
    }
}

# LATCH ENDS
# A latch input is timed against the edge that opens the latch, which the report names.
set latch_pins [all_registers -level_sensitive -data_pins]
if {[llength $latch_pins]} {
    foreach launch $clocks {
        foreach edge {rise fall} {
            set what "$launch $edge into latches"
            foreach path [query $what -${edge}_from [get_clocks $launch] -to $latch_pins -path_group $edge_groups] {
                set end [get_full_name [get_property $path endpoint]]
                lassign [edges_of "$what, $end" $launch $edge $end] capture capture_edge
                if {$capture_edge ne $edge} {
                    dict set ends [list $launch $edge $capture $capture_edge] $end \
                        [list [get_property $path slack] [get_full_name [get_property $path startpoint]]]
                }
            }
        }
    }
}

# GROUPS
# The worst end of each group is reported again, and its slack must agree with the query's.
set rows {}
dict for {pair found} $ends {
    lassign $pair launch from capture to
    set groups {}
    dict for {end figures} $found {
        dict lappend groups [group_of $end] [list {*}$figures $end]
    }
    dict for {group members} $groups {
        set worst [lindex [lsort -real -index 0 $members] 0]
        lassign $worst slack start end
        set what "$launch $from to $capture $to, $group"
        lassign [edges_of $what $launch $from $end] capture_clock capture_edge uncertainty reported
        if {$capture_clock ne $capture || $capture_edge ne $to} {
            error "$what: the report captures $end on $capture_clock $capture_edge"
        }
        if {abs($reported - $slack) > 0.0015} {
            error "$what: the report gives $reported ns of slack at $end, the query [format %.3f $slack] ns"
        }
        lappend rows [list $slack "$launch $from to $capture $to" $group [llength $members] $uncertainty \
                          "$start -> $end"]
    }
}

# DELAY BOUNDS
# Ends launched on a falling edge but bounded by set_max_delay, where the edge does not count.
set bounded {}
foreach launch $clocks {
    dict set bounded $launch [llength [query "$launch fall under a delay bound" -fall_from [get_clocks $launch] \
                                           -path_group [list "path delay"]]]
}

# REPORT
set report [open $::env(DUTY_REPORT).tmp w]
puts $report "opposite-edge ends, setup at [corner_label $corner] ($corner), func, speed grade $::env(SPEED_GRADE), $::env(DUTY_DB)"
puts $report "parasitics $parasitics, clocks $::env(DUTY_TREE); written by scripts/duty_paths.tcl"
puts $report ""
puts $report [format "%-10s %-14s %-10s %6s" clock edges capture ends]
foreach launch $clocks {
    foreach {from to} $opposite {
        set captures [list $launch]
        dict for {pair found} $ends {
            if {[lindex $pair 0] eq $launch && [lindex $pair 1] eq $from && [lindex $pair 2] ni $captures} {
                lappend captures [lindex $pair 2]
            }
        }
        foreach capture $captures {
            set count 0
            if {[dict exists $ends [list $launch $from $capture $to]]} {
                set count [dict size [dict get $ends [list $launch $from $capture $to]]]
            }
            set line [format "%-10s %-14s %-10s %6d" $launch "$from to $to" $capture $count]
            puts $report $line
            puts "duty ends $line"
        }
    }
}
puts $report ""
puts $report [format "%-30s %-42s %5s %8s %11s  %s" edges group ends slack uncertainty path]
foreach row [lsort -real -index 0 $rows] {
    lassign $row slack edges group count uncertainty path
    set line [format "%-30s %-42s %5d %8.3f %11.3f  %s" $edges $group $count $slack $uncertainty $path]
    puts $report $line
    puts "duty group $line"
}
puts $report ""
puts $report "ends launched on a falling edge under set_max_delay -ignore_clock_latency, where the edge does not count"
dict for {launch count} $bounded {
    set line [format "%-10s %6d" $launch $count]
    puts $report $line
    puts "duty bounded $line"
}
close $report
file rename -force $::env(DUTY_REPORT).tmp $::env(DUTY_REPORT)
