source flow/setup.tcl
read_db $build/stitch/$::env(DESIGN).odb
read_sdc $::env(CHECK_SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

# Each check prints one line 'CHECK name PASS' or 'CHECK name FAIL', with its findings on lines of their own before it.
proc verdict {name findings} {
    foreach finding $findings {
        puts "FINDING $name: $finding"
    }
    puts "CHECK $name [expr {[llength $findings] ? "FAIL" : "PASS"}]"
}

# CONSTRAINTS
# A port may go without a delay if it is a clock, if case analysis leaves it no path, or if set_max_delay bounds it
# as an asynchronous or static pin. The timer lists endpoints that only such a bound reaches as unconstrained, so an
# endpoint with a bounded path passes too. Anything else that check_setup lists is a finding.
set clock_ports {core_clk axi_clk rmii_ref aon_clk scan_clk}
proc bounded {port way} {
    with_output_to_variable text { report_checks -$way [get_ports $port] -path_delay max -format end }
    return [regexp {max_delay} $text]
}

proc pathless {port} {
    with_output_to_variable text { report_checks -from [get_ports $port] -unconstrained -format end }
    return [expr {![regexp {\(} $text]}]
}

with_output_to_variable setup_text { check_setup -verbose }
set findings {}
set kind ""
foreach line [split $setup_text "\n"] {
    if {[regexp {^\s*$} $line]} {
        continue
    }
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind]} {
        continue
    }
    set name [string trim $line]
    if {$kind in {"input ports missing set_input_delay" "input port missing set_input_delay"}} {
        if {$name in $clock_ports || [pathless $name] || [bounded $name from]} {
            continue
        }
    }
    if {$kind in {"output ports missing set_output_delay" "output port missing set_output_delay"}} {
        if {[bounded $name to]} {
            continue
        }
    }
    if {$kind in {"unconstrained endpoints" "unconstrained endpoint"}} {
        with_output_to_variable text { report_checks -to [get_pins $name] -path_delay max -format end }
        if {[regexp {max_delay} $text]} {
            continue
        }
    }
    lappend findings "$kind: $name"
}
verdict setup $findings

# MACROS
# Placed and fixed, inside the core, on the manufacturing grid, clear of each other, and clear of every row.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set findings {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend findings "$name is [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend findings "$name lies outside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend findings "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend findings "$name overlaps [$other getName]"
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
            [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
            lappend findings "$name overlaps row [$row getName]"
            break
        }
    }
}
if {[llength $macros] != 9} {
    lappend findings "expected 9 macros, found [llength $macros]"
}
verdict macros $findings

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS, and each of the two nets forms one grid with the block pins.
set findings {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
verdict supply_pins [lrange $findings 0 19]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net -error_file $build/reports/grid_$net.rpt} message]} {
        verdict grid_$net [list $message]
    } else {
        verdict grid_$net {}
    }
}

# FLOORPLAN TARGETS
# Cells, counted at their scan twins, and macros fill 44% of the core, within a point; the core is 1.5:1.
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set filled 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match "*tapvpwrvgnd*" [$master getName]]} {
        set filled [expr {$filled + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $filled / ($core_width * $core_height)}]
set findings {}
if {abs($utilization - 100.0 * $::env(CORE_UTILIZATION)) > 1.0} {
    lappend findings [format "utilization %.1f%%" $utilization]
}
if {abs($core_width / $core_height - $::env(CORE_ASPECT)) > 0.01} {
    lappend findings [format "core %.1f x %.1f um" $core_width $core_height]
}
verdict utilization $findings

# Every macro is mirrored about the x axis, which keeps its clock pins off the corner farthest from the clock entry.
set findings {}
foreach macro $macros {
    if {[$macro getOrient] ne "MX"} {
        lappend findings "[$macro getName] is [$macro getOrient]"
    }
}
verdict macro_orientation $findings

# Pins by edge: clocks, resets and RMII on the west within 700 um of the southwest corner, the sideband north of
# RMII, test and wake pins on the south, host and AXI on the east below the lowest buffer macro. In the compact
# outline the host and AXI pins run on north along the buffer's east channel, up to EAST_PIN_SPAN above the core.
set die [$block getDieArea]
set east_limit [$die yMax]
foreach macro $macros {
    if {[string match "u_buffer*" [$macro getName]]} {
        set east_limit [expr {min($east_limit, [[$macro getBBox] yMin])}]
    }
}
if {$::env(OUTLINE) eq "compact"} {
    set east_limit [expr {[[$block getCoreArea] yMin] + [dbu $::env(EAST_PIN_SPAN)]}]
}
set rmii_top 0
set findings {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [expr {$x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" :
                    $y <= [$die yMin] + 1000 ? "south" : "north"}]
    if {[regexp {^(core_clk|axi_clk|rmii_ref|aon_clk|scan_clk|\w+_rst_n|rmii_\w+\[\d+\])$} $name]} {
        set wanted west
        set limit [dbu 700.0]
        if {[string match "rmii_*\\\[*" $name]} {
            set rmii_top [expr {max($rmii_top, $y)}]
        }
    } elseif {[string match "phy_*" $name]} {
        set wanted west
        set limit [$die yMax]
        lappend sideband $y
    } elseif {[regexp {^(test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|wake_in|wake_out)$} $name]} {
        set wanted south
        set limit [$die xMax]
    } elseif {[regexp {^(host_|s_axi_|irq)} $name]} {
        set wanted east
        set limit $east_limit
    } else {
        lappend findings "$name has no edge in the plan"
        continue
    }
    set along [expr {$wanted eq "south" ? $x : $y}]
    if {$edge ne $wanted || $along > $limit} {
        lappend findings [format "%s at (%.1f, %.1f) um, wanted on the %s edge" $name [microns $x] [microns $y] $wanted]
    }
}
foreach y $sideband {
    if {$y <= $rmii_top} {
        lappend findings "a sideband pin lies south of the RMII pins"
        break
    }
}
verdict pin_sides [lrange $findings 0 19]

# SCAN TARGETS
# Each chain is traced back from its scan_out through SCD pins and lockup latches to its scan_in. Every scan register
# lies on exactly one chain, every clock change passes a lockup latch open on the low phase of the clock it leaves,
# no chain ends on a synchronizer's first stage, and every scan enable hangs on the buffer tree of scan_en.
set findings {}
array unset on_chain
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [driver_of $net]
    if {$buffer eq "NULL" || [[$buffer getInst] findITerm A] eq "NULL"} {
        lappend findings "scan_out\[$chain\] has no chain buffer"
        continue
    }
    set net [[[$buffer getInst] findITerm A] getNet]
    set members {}
    set latch_domain ""
    while {$net ne $head} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            lappend findings "chain $chain breaks at net [$net getName]"
            break
        }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            if {[info exists on_chain($inst)]} {
                lappend findings "[$inst getName] lies on chains $on_chain($inst) and $chain"
                break
            }
            set on_chain($inst) $chain
            set this_domain [clock_domain $inst]
            if {[llength $members]} {
                set next_domain [clock_domain [lindex $members 0]]
                if {[lindex $this_domain 0] ne [lindex $next_domain 0] && [lindex $latch_domain 0] ne [lindex $this_domain 0]} {
                    lappend findings "chain $chain leaves [lindex $this_domain 0] at [$inst getName] without a lockup latch"
                }
            } elseif {[synchronizer_first_stage $inst]} {
                lappend findings "chain $chain ends on [$inst getName], a synchronizer's first stage"
            }
            set members [linsert $members 0 $inst]
            set latch_domain ""
            set net [[$inst findITerm SCD] getNet]
        } elseif {[string match "*__dlxtn_*" [[$inst getMaster] getName]]} {
            set latch_domain [clock_domain $inst]
            set net [[$inst findITerm D] getNet]
        } elseif {[$inst findITerm A] ne "NULL" && [string match "*__buf_*" [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            lappend findings "chain $chain passes [$inst getName], which is neither a register, a lockup latch nor a buffer"
            break
        }
    }
    lappend lengths [llength $members]
}

set scan_enable_pins 0
set waiting [list [[$block findBTerm scan_en] getNet]]
while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE"} {
            incr scan_enable_pins
        } elseif {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out getIoType] eq "OUTPUT"} {
                    lappend waiting [$out getNet]
                }
            }
        }
    }
}

set scan_registers 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_registers
        if {![info exists on_chain($inst)]} {
            lappend findings "[$inst getName] lies on no chain"
        }
    }
}
# A clock gate that clocks only SRAM macros keeps its test enable low: nothing behind it shifts.
proc clocks_only_macros {gate} {
    set output [$gate findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return 0
    }
    foreach load [[$output getNet] getITerms] {
        if {[$load getIoType] eq "INPUT" && ![[[$load getInst] getMaster] isBlock]} {
            return 0
        }
    }
    return 1
}

set scan_enables 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL" && ![clocks_only_macros $inst]} {
        incr scan_enables
    }
}
if {$scan_enable_pins != $scan_enables} {
    lappend findings "scan_en reaches $scan_enable_pins of $scan_enables scan enable pins"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend findings "chain lengths range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}
puts "scan: [llength $lengths] chains of [join $lengths { }] registers, $scan_registers scan registers"
verdict chains [lrange $findings 0 19]
