# LIBRARIES AND DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(CORNER_LIB)
foreach liberty $::env(MACRO_LIBS) {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
estimate_parasitics -placement

set block [ord::get_db_block]

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc cell_area {inst} {
    set master [$inst getMaster]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# HOLD BUFFERS
# Repair names its buffers hold<N>. Given the stage before repair, the buffers that are new in this stage count
# instead, whatever their names.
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
        if {![info exists existed([$inst getName])] && [regexp $delay_cell [[$inst getMaster] getName]]} {
            lappend hold_buffers $inst
        }
    }
    puts "hold buffers: [llength $hold_buffers] buffers new since $::env(BEFORE_DEF)"
} else {
    foreach inst [$block getInsts] {
        if {[regexp {^hold\d+$} [$inst getName]]} {
            if {![regexp $delay_cell [[$inst getMaster] getName]]} {
                error "[$inst getName] is a [[$inst getMaster] getName], not a buffer"
            }
            lappend hold_buffers $inst
        }
    }
    puts "hold buffers: [llength $hold_buffers] instances named hold<N>"
}

# DOMAINS
foreach clock {core_clk axi_clk rmii_ref aon_clk} {
    foreach register [all_registers -clock $clock] {
        set domain([get_full_name $register]) $clock
    }
}

proc is_macro {inst_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# CLASSES
# Each buffer takes the class of the worst hold path through it, checked in this order: I/O (the path starts at an
# input port or ends at an output port), cross-domain (launch and capture clocks differ), macro (it starts or ends
# at an SRAM pin), scan (it ends at a scan data input or passes a lockup latch), other. A buffer that no functional
# path passes (case analysis holds scan_en low, so shift paths are not timed here) is classed by what it drives.
foreach buffer $hold_buffers {
    set is_hold([$buffer getName]) 1
}
set through {}
foreach buffer $hold_buffers {
    lappend through [get_pins [$buffer getName]/A]
}

proc path_class {pins target_clock} {
    set end_pin [lindex $pins 0]
    set start_pin [lindex $pins end]
    set end_name [get_full_name $end_pin]
    set start_name [get_full_name $start_pin]
    set start_port [expr {[get_property $start_pin is_port]}]
    set end_port [expr {[get_property $end_pin is_port]}]
    if {$start_port || $end_port} {
        return io
    }
    set start_inst [get_full_name [$start_pin instance]]
    set end_inst [get_full_name [$end_pin instance]]
    if {[info exists ::domain($start_inst)] && $::domain($start_inst) ne $target_clock} {
        return cross_domain
    }
    if {[is_macro $start_inst] || [is_macro $end_inst]} {
        return macro
    }
    if {[string match */SCD $end_name] || [string match */SCE $end_name]} {
        return scan
    }
    foreach pin $pins {
        if {[string match scan_lockup_* [get_full_name $pin]]} {
            return scan
        }
    }
    return other
}

set start [clock milliseconds]
set paths 0
if {[llength $through]} {
    foreach path_end [find_timing_paths -through $through -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        incr paths
        set pins [[$path_end path] pins]
        set class [path_class $pins [get_name [$path_end target_clk]]]
        foreach pin $pins {
            set name [get_full_name [$pin instance]]
            if {[info exists is_hold($name)] && ![info exists buffer_class($name)]} {
                set buffer_class($name) $class
            }
        }
    }
}
puts "hold paths: $paths, [expr {([clock milliseconds] - $start) / 1000}] s"

proc driven_loads {inst} {
    set loads {}
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        return $loads
    }
    foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            if {[info exists ::is_hold([$load getName])]} {
                set loads [concat $loads [driven_loads $load]]
            } else {
                lappend loads "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    foreach bterm [[$out getNet] getBTerms] {
        lappend loads port:[$bterm getName]
    }
    return $loads
}

# A buffer off every endpoint's worst path gets the worst path through itself. Each such search costs about 0.2 s,
# so past the first 200 buffers the rest are classed by their loads.
set unpathed 0
set searches 0
foreach buffer $hold_buffers {
    set name [$buffer getName]
    if {[info exists buffer_class($name)]} {
        continue
    }
    if {$searches < 200} {
        incr searches
        set path_end [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1] 0]
        if {$path_end ne ""} {
            set buffer_class($name) [path_class [[$path_end path] pins] [get_name [$path_end target_clk]]]
            continue
        }
    }
    incr unpathed
    set loads [driven_loads $buffer]
    set class other
    if {[llength [lsearch -all -glob $loads port:*]]} {
        set class io
    } elseif {[llength $loads] && [llength [lsearch -all -regexp $loads {/SC[DE]$|^scan_lockup_}]] == [llength $loads]} {
        set class scan
    } else {
        foreach load $loads {
            if {[is_macro [file dirname $load]]} {
                set class macro
            }
        }
    }
    set buffer_class($name) $class
}
if {$unpathed} {
    puts "hold buffers classed by their loads, with no hold path found or searched: $unpathed"
}

# AREA SHARES
# Shares of the standard-cell area of this stage: the logic cells, the clock tree and the repair buffers. Macros,
# taps, fillers and decaps are left out, since they fill the rows whatever the logic is.
set standard_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
        || [regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} {
        continue
    }
    set standard_area [expr {$standard_area + [cell_area $inst]}]
}
if {$standard_area <= 0} {
    error "no standard cell in $::env(CHECK_DEF)"
}
set classes {io cross_domain macro scan other}
foreach class $classes {
    set count($class) 0
    set area($class) 0.0
}
foreach buffer $hold_buffers {
    set class $buffer_class([$buffer getName])
    incr count($class)
    set area($class) [expr {$area($class) + [cell_area $buffer]}]
}

set specification [open $::env(SPECIFICATION)]
set text [read $specification]
close $specification
if {![regexp {\* - hold buffers\s*\n\s+- under (\d+(?:\.\d+)?)% of standard-cell area} $text -> limit]} {
    error "can't find the hold-buffer target in the specification"
}

puts [format "%-13s %7s %12s %8s" class buffers "area um2" share]
set total_count 0
set total_area 0.0
foreach class $classes {
    puts [format "%-13s %7d %12.1f %7.2f%%" $class $count($class) $area($class) [expr {100.0 * $area($class) / $standard_area}]]
    incr total_count $count($class)
    set total_area [expr {$total_area + $area($class)}]
}
set share [expr {100.0 * $total_area / $standard_area}]
puts [format "%-13s %7d %12.1f %7.2f%%  of %.0f um2 of standard cells" total $total_count $total_area $share $standard_area]
if {$share >= $limit} {
    puts [format "HOLD REPORT FAIL: hold buffers take %.2f%% of the standard-cell area, the limit is %s%%" $share $limit]
    exit 1
}
puts [format "HOLD REPORT PASS: %.2f%% under %s%%" $share $limit]
