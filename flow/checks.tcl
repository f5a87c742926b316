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
