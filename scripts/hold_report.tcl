source scripts/corner_table.tcl

if {[info exists ::env(HOLD_CORNER)]} {
    # LIBRARIES AND DESIGN
    # One corner of the table per session, both modes on it. The SRAMs have a typical view only, which every corner
    # reads.
    set start_time [clock seconds]
    set corner $::env(HOLD_CORNER)
    set label [corner_label $corner]
    set liberty [corner_liberty $corner]
    set spef [corner_spef $::env(HOLD_SPEF_DIR) $::env(DESIGN) $corner]
    if {![file exists $spef]} {
        error "no $spef: hold paths at $label are timed on the extracted wires of its role only"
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
    read_db $::env(HOLD_DB)
    set block [ord::get_db_block]

    # MODES
    # Port budgets count from the tree's mean arrival, as in the flow.
    set ::clock_tree_built 1
    read_sdc -mode func $::env(FUNC_SDC)
    set_mode shift
    define_scene shift_$corner -mode shift -liberty [concat $liberty $::env(MACRO_LIBS)]
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
    set_cmd_units -time ns

    # HOLD BUFFERS
    # Repair names its buffers hold<N>. Given the stage before repair, the buffers that are new in this stage count
    # instead, whatever their names. Spare cells (spare_<row>_<column>_*) are never hold buffers.
    set delay_cell {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$}
    set hold_buffers {}
    if {$::env(BEFORE_DEF) ne ""} {
        set before [open $::env(BEFORE_DEF)]
        set in_components 0
        while {[gets $before line] >= 0} {
            if {[regexp {^COMPONENTS } $line]} {
                set in_components 1
            } elseif {[regexp {^END COMPONENTS} $line]} {
                break
            } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
                set existed([string map {\\ ""} $name]) 1
            }
        }
        close $before
        if {[array size existed] == 0} {
            error "no component in $::env(BEFORE_DEF)"
        }
        foreach inst [$block getInsts] {
            if {![info exists existed([$inst getName])] && [regexp $delay_cell [[$inst getMaster] getName]]
                && ![regexp {^spare_\d+_\d+_} [$inst getName]]} {
                lappend hold_buffers $inst
            }
        }
        set found "new since $::env(BEFORE_DEF)"
    } else {
        foreach inst [$block getInsts] {
            if {[regexp {^hold\d+$} [$inst getName]]} {
                if {![regexp $delay_cell [[$inst getMaster] getName]]} {
                    error "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
                }
                lappend hold_buffers $inst
            }
        }
        set found "named hold<N>"
    }
    if {[llength $hold_buffers] == 0} {
        error "no hold buffer found ($found) in $::env(HOLD_DB)"
    }
    puts "hold paths $label: [llength $hold_buffers] buffers $found"

    # PARASITICS
    # An extraction of another layout reads with warnings only, so every hold buffer must be in its name map.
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
    if {!$in_name_map} {
        error "$spef has no name map to hold against the layout"
    }
    set missing [lmap inst $hold_buffers {
        if {[info exists in_spef([$inst getName])]} continue
        $inst getName
    }]
    if {[llength $missing]} {
        error "$spef lacks [llength $missing] of the hold buffers ([lrange $missing 0 4] ...): it is not this layout's extraction"
    }
    array unset in_spef
    foreach scene [list func_$corner shift_$corner] {
        read_spef -corner $scene $spef
    }
    puts "hold paths $label: parasitics $spef"

    # STANDARD-CELL AREA
    # The logic cells, the clock tree and the repair buffers. Macros, taps, fillers, decaps and spare cells are left
    # out, since they fill the rows whatever the logic is.
    set standard_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macro_cell([$master getName]) 1
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]
            || [regexp {^spare_\d+_\d+_} [$inst getName]]} {
            continue
        }
        set standard_area [expr {$standard_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    if {$standard_area <= 0} {
        error "no standard cell in $::env(HOLD_DB)"
    }

    # CLASSES
    # Checked in the order scan, I/O, macro, cross-domain, within-domain, so a chain that starts at a scan_in port
    # counts as scan. The scan flops check hold at SCD whatever SCE is, so func mode times the chain wires too, and
    # they count as scan in both modes.
    proc clock_name {path_end property} {
        set clock [get_property $path_end $property]
        if {$clock eq "" || $clock eq "NULL"} {
            return ""
        }
        return [get_name $clock]
    }

    proc path_class {path_end} {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        foreach point [get_property $path_end points] {
            set name [get_full_name [get_property $point pin]]
            if {[regexp {^(scan_in\[\d+\]|scan_out\[\d+\]|scan_en)$|/(SCD|SCE)$|^scan_lockup_} $name]} {
                return scan
            }
        }
        if {[get_property $start is_port] || [get_property $end is_port]} {
            return I/O
        }
        foreach pin [list $start $end] {
            if {[info exists ::macro_cell([get_property [get_cells -of_objects $pin] ref_name])]} {
                return macro
            }
        }
        if {[clock_name $path_end startpoint_clock] ne [clock_name $path_end endpoint_clock]} {
            return cross-domain
        }
        return within-domain
    }

    # WORST HOLD PATH THROUGH EACH BUFFER
    # A search through the buffer's input in each mode; the path with the least slack is the one it repairs.
    set paths [open $::env(HOLD_PATHS).tmp w]
    puts $paths "written by\tscripts/hold_report.tcl"
    puts $paths "corner\t$corner"
    puts $paths "parasitics\t$spef"
    puts $paths "found\t[llength $hold_buffers] $found"
    puts $paths "standard_area\t[format %.3f $standard_area]"
    set search_time [clock milliseconds]
    set pathless 0
    foreach inst $hold_buffers {
        set name [$inst getName]
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set input [get_pins -of_objects [get_cells [string map {[ \\[ ] \\] * \\* ? \\?} $name]] -filter "direction == input"]
        if {[llength $input] != 1} {
            error "$name ([$master getName]) has [llength $input] inputs"
        }
        set worst ""
        foreach mode {func shift} {
            foreach path_end [find_timing_paths -through $input -path_delay min -group_path_count 1 -scenes ${mode}_$corner] {
                set slack [get_property $path_end slack]
                if {![string is double -strict $slack]} {
                    error "$name: slack '$slack' in $mode"
                }
                if {$worst eq "" || $slack < [lindex $worst 1]} {
                    set worst [list $mode $slack [path_class $path_end] \
                                   [get_full_name [get_property $path_end startpoint]] [clock_name $path_end startpoint_clock] \
                                   [get_full_name [get_property $path_end endpoint]] [clock_name $path_end endpoint_clock]]
                }
            }
        }
        set fields [list buffer $name [$master getName] [format %.3f $area]]
        if {$worst eq ""} {
            incr pathless
        } else {
            lassign $worst mode slack class start start_clock end end_clock
            lappend fields $mode [format %.4f $slack] $class $start $start_clock $end $end_clock
        }
        puts $paths [join $fields \t]
    }

    # RECEIVE PINS
    # The hold path from each RMII receive pin in each mode, with the hold buffers on it. Every pin must have one in
    # func; in shift a pin may have none.
    foreach inst $hold_buffers {
        set is_hold_buffer([$inst getName]) 1
    }
    set receive_count 0
    foreach pattern {rmii_rxd[*] rmii_crs_dv[*] rmii_rx_er[*]} {
        set ports [get_ports $pattern]
        if {![llength $ports]} {
            error "no port $pattern"
        }
        foreach port $ports {
            set pin [get_full_name $port]
            foreach mode {func shift} {
                set path_end [lindex [find_timing_paths -from $port -path_delay min -group_path_count 1 -scenes ${mode}_$corner] 0]
                if {$path_end eq ""} {
                    if {$mode eq "func"} {
                        error "no hold path from $pin in func at $label"
                    }
                    continue
                }
                set slack [get_property $path_end slack]
                if {![string is double -strict $slack]} {
                    error "$pin: slack '$slack' in $mode"
                }
                set cells {}
                foreach point [get_property $path_end points] {
                    set inst [regsub {/[^/]+$} [get_full_name [get_property $point pin]] {}]
                    if {[info exists is_hold_buffer($inst)] && $inst ni $cells} {
                        lappend cells $inst
                    }
                }
                puts $paths [join [list receive $pin $mode [format %.4f $slack] [llength $cells] \
                                       [get_full_name [get_property $path_end endpoint]]] \t]
            }
            incr receive_count
        }
    }
    puts "hold paths $label: $receive_count receive pins timed"

    puts $paths "end\t[llength $hold_buffers]"
    close $paths
    puts "hold paths $label: searched in both modes in [expr {([clock milliseconds] - $search_time) / 1000.0}] s"
    puts "hold paths $label: $pathless buffers with no hold path"
    if {$pathless == [llength $hold_buffers]} {
        error "no hold path through any of the [llength $hold_buffers] buffers at $label"
    }
    file rename -force $::env(HOLD_PATHS).tmp $::env(HOLD_PATHS)
    puts "hold paths $label: done in [expr {[clock seconds] - $start_time}] s"
    exit 0
}

# GATHER THE CORNERS
# Each buffer takes the path with the least slack over every mode and corner timed. Every corner of the table is
# timed but the typical one when HOLD_TYPICAL_REQUIRED=0.
set class_order {scan I/O macro cross-domain within-domain {no path}}
set corners $::env(HOLD_CORNERS)
foreach corner [corner_names] {
    set wanted [expr {[corner_role $corner] ne "typical" || $::env(HOLD_TYPICAL_REQUIRED) eq "1"}]
    if {$wanted && $corner ni $corners} {
        error "HOLD_CORNERS ($corners) leaves out $corner of the corner table"
    }
}
foreach corner $corners {
    corner_role $corner
}
set receive_pins {}
set timed {}
set buffers {}
set parasitics {}
foreach corner $corners {
    set file [open $::env(HOLD_CHECK_DIR)/hold_paths_$corner.tsv]
    set ended 0
    set count 0
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {$ended} {
            error "hold_paths_$corner.tsv: line after the end: $line"
        }
        switch -- [lindex $fields 0] {
            corner {
                if {[lindex $fields 1] ne $corner} {
                    error "hold_paths_$corner.tsv: corner [lindex $fields 1]"
                }
            }
            {written by} {
            }
            parasitics {
                lappend parasitics [lindex $fields 1]
            }
            found {
                set found [lindex $fields 1]
            }
            standard_area {
                set area_here [lindex $fields 1]
                if {[info exists standard_area] && abs($area_here - $standard_area) > 0.01} {
                    error "standard-cell area $area_here at $corner, $standard_area before"
                }
                set standard_area $area_here
            }
            buffer {
                if {[llength $fields] != 4 && [llength $fields] != 11} {
                    error "hold_paths_$corner.tsv: unparsed line: $line"
                }
                lassign $fields - name cell area mode slack class start start_clock end end_clock
                if {![string is double -strict $area] || ([llength $fields] == 11
                    && (![string is double -strict $slack] || $class ni $class_order || $mode ni {func shift}))} {
                    error "hold_paths_$corner.tsv: unparsed line: $line"
                }
                if {[info exists buffer_cell($name)]} {
                    if {$buffer_cell($name) ne $cell} {
                        error "$name is a $cell at $corner, a $buffer_cell($name) before"
                    }
                } elseif {[llength $timed]} {
                    error "$name is a hold buffer at $corner only"
                } else {
                    lappend buffers $name
                    set buffer_cell($name) $cell
                    set buffer_area($name) $area
                }
                set seen($corner,$name) 1
                incr count
                if {[llength $fields] == 11 && (![info exists worst($name)] || $slack < [lindex $worst($name) 0])} {
                    set worst($name) [list $slack $class $mode $corner $start $start_clock $end $end_clock]
                }
            }
            receive {
                lassign $fields - pin mode slack cells end
                if {[llength $fields] != 6 || $mode ni {func shift} || ![string is double -strict $slack]
                    || ![string is integer -strict $cells]} {
                    error "hold_paths_$corner.tsv: unparsed line: $line"
                }
                if {![dict exists $receive_pins $pin]} {
                    if {[llength $timed]} {
                        error "receive pin $pin is timed at $corner only"
                    }
                    dict set receive_pins $pin $cells
                } elseif {[dict get $receive_pins $pin] != $cells} {
                    error "receive pin $pin has $cells hold buffers on its path in $mode at $corner,\
                           [dict get $receive_pins $pin] elsewhere"
                }
                if {![info exists receive($corner,$pin)] || $slack < [lindex $receive($corner,$pin) 0]} {
                    set receive($corner,$pin) [list $slack $mode]
                }
            }
            end {
                if {[lindex $fields 1] != $count} {
                    error "hold_paths_$corner.tsv: $count buffers, [lindex $fields 1] at the end"
                }
                set ended 1
            }
            default {
                error "hold_paths_$corner.tsv: unparsed line: $line"
            }
        }
    }
    close $file
    if {!$ended || ![info exists standard_area]} {
        error "hold_paths_$corner.tsv is cut short"
    }
    if {[llength $timed] && $count != [llength $buffers]} {
        error "$count hold buffers at $corner, [llength $buffers] before"
    }
    foreach pin [dict keys $receive_pins] {
        if {![info exists receive($corner,$pin)]} {
            error "hold_paths_$corner.tsv: no hold path from receive pin $pin"
        }
    }
    if {![dict size $receive_pins]} {
        error "hold_paths_$corner.tsv: no receive pin"
    }
    lappend timed $corner
}

# LIMIT
# The specification's figure; a lower one can be given to see the margin.
set specification [open $::env(SPECIFICATION)]
set text [read $specification]
close $specification
if {![regexp {\* - hold buffers\s*\n\s+- under (\d+(?:\.\d+)?)% of standard-cell area} $text -> limit]} {
    error "can't find the hold-buffer target in $::env(SPECIFICATION)"
}
set limit_source "specification"
if {$::env(HOLD_AREA_LIMIT) ne ""} {
    if {![string is double -strict $::env(HOLD_AREA_LIMIT)] || $::env(HOLD_AREA_LIMIT) > $limit} {
        error "HOLD_AREA_LIMIT=$::env(HOLD_AREA_LIMIT) is not a figure at or under the specification's $limit%"
    }
    set limit $::env(HOLD_AREA_LIMIT)
    set limit_source "HOLD_AREA_LIMIT, under the specification's figure"
}

# TABLES
foreach class $class_order {
    set class_count($class) 0
    set class_area($class) 0.0
}
set pathless {}
set csv [open $::env(HOLD_TABLE).tmp w]
puts $csv "name,cell,area_um2,class,mode,corner,startpoint,start_clock,endpoint,end_clock,slack_ns"
proc csv_field {value} {
    if {[regexp {[",\n]} $value]} {
        return "\"[string map {\" \"\"} $value]\""
    }
    return $value
}
foreach name $buffers {
    if {[info exists worst($name)]} {
        lassign $worst($name) slack class mode corner start start_clock end end_clock
        set scene "$mode $corner"
        incr scene_count($scene)
        incr scene_count($class,$scene)
        set scene_area($scene) [expr {([info exists scene_area($scene)] ? $scene_area($scene) : 0.0) + $buffer_area($name)}]
    } else {
        lassign {"" {no path} "" "" "" "" "" ""} slack class mode corner start start_clock end end_clock
        lappend pathless $name
    }
    incr class_count($class)
    set class_area($class) [expr {$class_area($class) + $buffer_area($name)}]
    puts $csv [join [lmap value [list $name $buffer_cell($name) $buffer_area($name) $class $mode $corner \
                                      $start $start_clock $end $end_clock $slack] {csv_field $value}] ,]
}
close $csv

set report [open $::env(HOLD_REPORT).tmp w]
puts $report "Hold buffers of $::env(HOLD_DB)"
puts $report "Written by scripts/hold_report.tcl."
puts $report ""
puts $report "Hold buffers: $found."
puts $report "Corners timed: [join [lmap corner $timed {format "%s (%s)" [corner_label $corner] $corner}] {, }],"
puts $report "each in its own session with both modes (func, shift)."
foreach corner [corner_names] {
    if {$corner ni $timed} {
        puts $report "Corner [corner_label $corner] ($corner): not timed (HOLD_TYPICAL_REQUIRED=$::env(HOLD_TYPICAL_REQUIRED))."
    }
}
puts $report "Parasitics: [join $parasitics {, }]."
puts $report "Each buffer is classed by the hold path with the least slack through it, over both modes and every"
puts $report "corner timed. Precedence: scan (the path passes a scan_in or scan_out port, scan_en, an SCD or SCE pin or a"
puts $report "lockup latch, in either mode), then I/O (starts at an input port or ends at an output port), macro (starts"
puts $report "or ends at an SRAM pin), cross-domain (start and end clocks differ), within-domain."
puts $report "A buffer gets no path when no timed scene constrains a hold path through it, for example when every path"
puts $report "through it is false for hold. Such buffers are listed below by name."
puts $report "The SRAMs have typical views only, so the macro class is an estimate at every corner but the typical one."
puts $report ""

# CLASSES
puts $report [format {%-14s %8s %12s %8s} class buffers {area um2} share]
set total_area 0.0
foreach class $class_order {
    puts $report [format "%-14s %8d %12.1f %7.3f%%" $class $class_count($class) $class_area($class) \
        [expr {100.0 * $class_area($class) / $standard_area}]]
    set total_area [expr {$total_area + $class_area($class)}]
}
set share [expr {100.0 * $total_area / $standard_area}]
puts $report [format "%-14s %8d %12.1f %7.3f%%" total [llength $buffers] $total_area $share]
puts $report ""

# SCENES
set scene_classes [lrange $class_order 0 end-1]
puts $report "Buffers by the scene of the path with the least slack through them"
puts $report "[format %-16s scene][join [lmap class $scene_classes {format %14s $class}] {}][format {%8s %10s} total {area um2}]"
foreach mode {func shift} {
    foreach corner $timed {
        set scene "$mode $corner"
        set line [format %-16s "$mode [corner_label $corner]"]
        foreach class $scene_classes {
            append line [format %14d [expr {[info exists scene_count($class,$scene)] ? $scene_count($class,$scene) : 0}]]
        }
        append line [format "%8d %10.1f" [expr {[info exists scene_count($scene)] ? $scene_count($scene) : 0}] \
            [expr {[info exists scene_area($scene)] ? $scene_area($scene) : 0.0}]]
        puts $report $line
    }
}
puts $report ""

# RECEIVE PINS
puts $report "RMII receive pins: hold buffers on the hold path from each pin to its register, and the hold slack of"
puts $report "that path in ns at each corner, in the mode where it is least"
puts $report "[format {%-16s %6s} pin buffers][join [lmap corner $timed {format %15s [corner_label $corner]}] {}]"
foreach pin [lsort -dictionary [dict keys $receive_pins]] {
    set line [format "%-16s %6d" $pin [dict get $receive_pins $pin]]
    foreach corner $timed {
        lassign $receive($corner,$pin) slack mode
        append line [format "%9.3f %-5s" $slack $mode]
        if {![info exists receive_worst($corner)] || $slack < [lindex $receive_worst($corner) 0]} {
            set receive_worst($corner) [list $slack $mode $pin]
        }
    }
    puts $report $line
}
set buffered [llength [lmap cells [dict values $receive_pins] {expr {$cells ? 1 : [continue]}}]]
puts $report "[dict size $receive_pins] pins, $buffered of them with hold buffers,\
              [tcl::mathop::+ {*}[dict values $receive_pins]] hold buffers in all"
foreach corner $timed {
    lassign $receive_worst($corner) slack mode pin
    set violated [llength [lmap other [dict keys $receive_pins] {
        expr {[lindex $receive($corner,$other) 0] < 0 ? $other : [continue]}
    }]]
    puts $report [format "least at %-9s %6.3f ns, %s in %s; %d pins below zero" [corner_label $corner] $slack $pin $mode \
        $violated]
}
puts $report ""
puts $report [format "Standard-cell area %.1f um2 (logic, clock tree and repair cells, without macros, taps, fillers, decaps and spare cells)." $standard_area]
puts $report "Buffers with no path: [llength $pathless]"
foreach name $pathless {
    puts $report "  $name"
}
puts $report ""
if {$share >= $limit} {
    set verdict [format "HOLD REPORT FAIL: hold buffers take %.3f%% of the standard-cell area, the limit is %s%% (%s)" $share $limit $limit_source]
} else {
    set verdict [format "HOLD REPORT PASS: hold buffers take %.3f%% of the standard-cell area, under %s%% (%s)" $share $limit $limit_source]
}
puts $report $verdict
close $report
file rename -force $::env(HOLD_TABLE).tmp $::env(HOLD_TABLE)
file rename -force $::env(HOLD_REPORT).tmp $::env(HOLD_REPORT)
if {[string match "HOLD REPORT FAIL*" $verdict]} {
    exit 1
}
