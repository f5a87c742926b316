set design $::env(DESIGN)
set views $::env(INTEGRATION_VIEWS)
set out $::env(INTEGRATION_OUT)
set grade $::env(INTEGRATION_GRADE)
set func_sdc $views/${design}_func_$grade.sdc
set problems 0
source scripts/corner_table.tcl

proc problem {text} {
    incr ::problems
    if {$::problems <= 40} {
        puts "INTEGRATION FAIL: $text"
    }
}

proc finish {what} {
    if {$::problems > 40} {
        puts "INTEGRATION FAIL: [expr {$::problems - 40}] more problems"
    }
    if {$::problems} {
        exit 1
    }
    puts "INTEGRATION PASS: $what"
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return $lines
}

proc write_lines {path lines} {
    set file [open $path w]
    puts $file [join [lsort -unique $lines] "\n"]
    close $file
}

# CORNERS AGAINST EACH OTHER
# The pins and arcs written by each corner's session must agree. The latest and earliest clock-to-output of every slow
# corner's models must lie above those of every typical corner, and those above every fast corner's, which a model
# written with several corners' Liberty loaded would break. Corners of one role are not ordered, because the kit's
# slow cells are slower at -40 C than at 100 C and about half of its fast arcs are faster at 100 C.
if {[info exists ::env(INTEGRATION_COMPARE)]} {
    set corners $::env(INTEGRATION_COMPARE)
    set reference [lindex $corners 0]
    foreach kind {pins arcs} {
        set expected [read_lines $out/${kind}_$reference.txt]
        if {![llength $expected]} {
            problem "$out/${kind}_$reference.txt is empty"
        }
        foreach corner [lrange $corners 1 end] {
            set found [read_lines $out/${kind}_$corner.txt]
            foreach line $expected {
                if {$line ni $found} {
                    problem "$kind: '$line' of the $reference model is missing at $corner"
                }
            }
            foreach line $found {
                if {$line ni $expected} {
                    problem "$kind: '$line' of the $corner model is missing at $reference"
                }
            }
        }
    }
    set rank {slow 0 typical 1 fast 2}
    set timings {}
    foreach corner $corners {
        lassign [read_lines $out/clock_to_output_$corner.txt] late early
        puts [format "INTEGRATION %-12s grade %s, clock to output, latest %.3f ns, earliest %.3f ns" $corner $grade $late $early]
        dict set timings $corner [list [dict get $rank [corner_role $corner]] $late $early]
    }
    dict for {corner timing} $timings {
        lassign $timing corner_rank late early
        dict for {other other_timing} $timings {
            lassign $other_timing other_rank other_late other_early
            if {$other_rank > $corner_rank && !($other_late < $late && $other_early < $early)} {
                problem "the $other model's clock to output ($other_late, $other_early ns) is not below the $corner\
                         model's ($late, $early ns)"
            }
        }
    }
    finish "grade $grade: pins and arcs agree at [join $corners {, }], clock to output falls from the slow corners to\
            the typical and on to the fast ones"
    exit 0
}

set corner $::env(INTEGRATION_CORNER)

# NETLIST PORTS
# Read from the text, since the block's own model names the same module.
set file [open $views/$design.v]
set text [read $file]
close $file
if {![regexp -indices "\\mmodule\\s+$design\\M" $text module_start]} {
    error "no module $design in $views/$design.v"
}
set body [string range $text [lindex $module_start 1] end]
set body [string range $body 0 [string first endmodule $body]-1]
set netlist_bits {}
set netlist_buses {}
foreach {match direction range high low names} \
        [regexp -all -inline {\m(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);} $body] {
    foreach name [split $names ,] {
        set name [string trim $name]
        if {$range eq ""} {
            dict set netlist_bits $name $direction
        } else {
            dict set netlist_buses $name "\[$high:$low\]"
            for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
                dict set netlist_bits "$name\[$index\]" $direction
            }
        }
    }
}
if {![dict size $netlist_bits]} {
    error "no port declared in module $design of $views/$design.v"
}

# Nets that some instance or assignment uses, to tell an unloaded input from a missing arc. The port list and the
# declarations are left out first.
set statements [string range $body [string first ";" $body]+1 end]
regsub -all {\m(input|output|inout|wire)\s[^;]*;} $statements {} statements
set used {}
foreach {match net} [regexp -all -inline {[(\{,=]\s*([^\s()\{\},;=]+)} $statements] {
    dict set used [string trimleft $net \\] 1
}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    error "$views/$design.lef has no macro $design"
}
set power_pins 0
set lef_bits {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr power_pins
        continue
    }
    dict set lef_bits [$mterm getName] [string tolower [$mterm getIoType]]
}
if {!$power_pins} {
    problem "abstract: no power or ground pin"
}

# TIMING MODELS
# The late library is read for setup and the early one for hold, as the top reads them.
read_liberty [corner_liberty $corner]
read_liberty -max $views/${design}_${corner}_late.lib
read_liberty -min $views/${design}_${corner}_early.lib
foreach bound {late early} {
    set library ${design}_${corner}_$bound
    set models($bound) [lindex [get_lib_cells $library/$design] 0]
    if {$models($bound) eq ""} {
        error "$views/$library.lib has no cell $design in library $library"
    }
    set model_bits($bound) {}
    set model_buses($bound) {}
    foreach pin [get_lib_pins $library/$design/*] {
        if {[$pin is_pwr_gnd]} {
            continue
        }
        set direction [string map {bidirect inout} [get_property $pin direction]]
        if {[$pin is_bus]} {
            regexp {^([^\[]+)(\[.*\])$} [$pin bus_name] -> name range
            dict set model_buses($bound) $name $range
        } else {
            dict set model_bits($bound) [get_name $pin] $direction
        }
    }
}
set model $models(late)
set liberty_bits $model_bits(late)
set liberty_buses $model_buses(late)
if {[lsort -stride 2 $model_bits(early)] ne [lsort -stride 2 $liberty_bits]
    || [lsort -stride 2 $model_buses(early)] ne [lsort -stride 2 $liberty_buses]} {
    problem "$corner models: the early library's pins differ from the late library's"
}

# PINS
# Bit by bit with directions, then each bus's range.
foreach {view bits} [list abstract $lef_bits "$corner model" $liberty_bits] {
    dict for {name direction} $netlist_bits {
        if {![dict exists $bits $name]} {
            problem "$view: netlist port $name is missing"
        } elseif {[dict get $bits $name] ne $direction} {
            problem "$view: $name is [dict get $bits $name], the netlist's port is $direction"
        }
    }
    dict for {name direction} $bits {
        if {![dict exists $netlist_bits $name]} {
            problem "$view: pin $name is no port of the netlist"
        }
    }
}
dict for {name range} $netlist_buses {
    if {![dict exists $liberty_buses $name]} {
        problem "$corner model: bus $name$range of the netlist is no bus"
    } elseif {[dict get $liberty_buses $name] ne $range} {
        problem "$corner model: bus $name is [dict get $liberty_buses $name], the netlist's is $range"
    }
}
dict for {name range} $liberty_buses {
    if {![dict exists $netlist_buses $name]} {
        problem "$corner model: bus $name$range is no bus of the netlist"
    }
}
set pin_lines {}
dict for {name direction} $liberty_bits {
    lappend pin_lines "$name $direction"
}
dict for {name range} $liberty_buses {
    lappend pin_lines "$name$range bus"
}
write_lines $out/pins_$corner.txt $pin_lines

# ARCS
# Setup and hold checks on the inputs and clock-to-output on the outputs, with the clock of each.
set arc_lines {}
set roles {}
set related {}
foreach arc_set [$model timing_arc_sets] {
    set from [expr {[$arc_set from] eq "NULL" ? "-" : [get_name [$arc_set from]]}]
    set to [get_name [$arc_set to]]
    set role [$arc_set role]
    lappend arc_lines "$from $to $role"
    dict lappend roles $to $role
    if {$role in {setup {Reg Clk to Q}}} {
        dict lappend related $to $from
    }
}
write_lines $out/arcs_$corner.txt $arc_lines
set early_arcs [lmap arc_set [$models(early) timing_arc_sets] {
    string cat [expr {[$arc_set from] eq "NULL" ? "-" : [get_name [$arc_set from]]}] " " \
        [get_name [$arc_set to]] " " [$arc_set role]
}]
if {[lsort -unique $early_arcs] ne [lsort -unique $arc_lines]} {
    problem "$corner models: the early library's arcs differ from the late library's"
}

# Constants, clocks and hold exceptions of the functional constraints, taken by running them in an interpreter of
# their own in which every other command does nothing.
set constraints [interp create -safe]
$constraints eval {
    set constant {}
    set values {}
    set clocks {}
    set no_hold {}
    set count 0
    proc unknown {args} {}
    proc get_ports {names} { lmap name $names { set ::port([incr ::count]) $name; string cat port $::count } }
    proc ports {objects} { lmap handle [regexp -all -inline {port\d+} $objects] { set ::port([string range $handle 4 end]) } }
    proc set_case_analysis {value objects} {
        foreach port [ports $objects] { lappend ::constant $port; dict set ::values $port $value }
    }
    proc create_clock {args} { lappend ::clocks {*}[ports [lindex $args end]] }
    proc set_false_path {args} {
        if {"-hold" in $args && [set at [lsearch $args -from]] >= 0} {
            lappend ::no_hold {*}[ports [lindex $args $at+1]]
        }
    }
}
foreach {mode path} [list func $func_sdc shift $views/${design}_shift.sdc] {
    set file [open $path]
    $constraints eval [read $file]
    close $file
    set mode_clocks($mode) [$constraints eval {set clocks}]
    set mode_values($mode) [$constraints eval {set values}]
    $constraints eval {set clocks {}; set values {}}
}
set constant [$constraints eval {set constant}]
set no_hold [$constraints eval {set no_hold}]
interp delete $constraints
set clocks $mode_clocks(func)
if {![llength $clocks]} {
    problem "$func_sdc creates no clock"
}

# Every input that the functional mode uses needs a setup check, and a hold check unless the constraints waive hold
# from it. Constants, the shift clock and unloaded inputs have none.
set launched {}
set captured {}
set untimed {}
dict for {name direction} $liberty_bits {
    if {![dict exists $netlist_bits $name] || $name in $clocks} {
        continue
    }
    set pin_roles [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {$direction eq "input"} {
        if {$name in $constant || $name in $mode_clocks(shift) || ![dict exists $used $name]} {
            lappend untimed $name
            if {[llength $pin_roles]} {
                problem "$corner model: $name has arcs, though the functional mode holds it constant or leaves it unused"
            }
            continue
        }
        if {"setup" ni $pin_roles} {
            problem "$corner model: input $name has no setup arc"
            continue
        }
        if {"hold" ni $pin_roles && $name ni $no_hold} {
            problem "$corner model: input $name has no hold arc and the constraints do not waive its hold"
        }
        dict set launched $name [lindex [dict get $related $name] 0]
    } else {
        if {"Reg Clk to Q" ni $pin_roles} {
            problem "$corner model: output $name has no clock-to-output arc"
            continue
        }
        dict set captured $name [lindex [dict get $related $name] 0]
    }
}
foreach clock $clocks {
    if {![dict exists $liberty_bits $clock]} {
        continue
    }
    set from_clock [lsearch -all -inline -glob $arc_lines "$clock *"]
    if {![llength $from_clock]} {
        problem "$corner model: clock $clock starts no arc"
    }
}

# WRAPPER
# Each clocked input is driven by a register at the top, each output is caught by one, and the other pins are driven
# from top ports directly. The top's registers take each clock from a port of their own, so that they can be timed
# with the top's latency. Buses are connected whole, most significant bit first.
set ports {}
set body {}
set bit_nets {}
set boundary_pins {}
foreach clock $clocks {
    lappend ports "input $clock" "input ${clock}_top" "input ${clock}_data"
}
set register 0
dict for {name clock} $launched {
    dict set bit_nets $name launch_$register
    lappend body "  wire launch_$register;" \
        "  sky130_fd_sc_hd__dfxtp_1 launch_reg_$register (.CLK(${clock}_top), .D(${clock}_data), .Q(launch_$register));"
    dict set boundary_pins $name launch_reg_$register/Q
    incr register
}
dict for {name clock} $captured {
    dict set bit_nets $name capture_$register
    lappend body "  wire capture_$register;" \
        "  sky130_fd_sc_hd__dfxtp_1 capture_reg_$register (.CLK(${clock}_top), .D(capture_$register), .Q());"
    dict set boundary_pins $name capture_reg_$register/D
    incr register
}
dict for {name direction} $liberty_bits {
    if {![dict exists $netlist_bits $name] || [dict exists $bit_nets $name]} {
        continue
    }
    if {$name in $clocks} {
        dict set bit_nets $name $name
    } else {
        set top top_[regsub -all {\W} $name _]
        lappend ports "$direction $top"
        dict set bit_nets $name $top
    }
}
set connections {}
dict for {name net} $bit_nets {
    if {![regexp {^(.+)\[\d+\]$} $name -> bus] || ![dict exists $liberty_buses $bus]} {
        lappend connections "    .$name\($net\)"
    }
}
dict for {bus range} $liberty_buses {
    scan $range {[%d:%d]} high low
    set step [expr {$high >= $low ? -1 : 1}]
    set nets {}
    for {set index $high} {$index != $low + $step} {incr index $step} {
        if {[dict exists $bit_nets "$bus\[$index\]"]} {
            lappend nets [dict get $bit_nets "$bus\[$index\]"]
        } else {
            lappend nets "1'b0"
        }
    }
    lappend connections "    .$bus\({[join $nets {, }]}\)"
}
set wrapper $out/wrapper_$corner.v
set file [open $wrapper w]
puts $file "module ${design}_wrapper ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports {
    puts $file "  $port;"
}
puts $file [join $body "\n"]
puts $file "  $design u_block ("
puts $file "[join $connections ",\n"]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design ${design}_wrapper

# TIMING
# The wrapper's constraints are written to a file of their own, which the flat timing of the same wrapper reads too.
# The block's clocks are created as the functional constraints create them, and propagated: with ideal clocks the
# timer takes the model's clock tree paths off its arcs, and the block's own tree would be lost.
set file [open $func_sdc]
set sdc {}
set periods {}
set uncertainties {}
set edge_pairs {}
set named {\[get_clocks \{?(\w+)\}?\]}
set pair "^set_clock_uncertainty -(rise|fall)_from $named -(rise|fall)_to $named +(-setup|-hold) (\\S+)\$"
foreach line [split [read $file] "\n"] {
    if {[regexp {^create_clock -name (\S+) -period (\S+)(?: -waveform \{([^\}]*)\})? } $line -> clock period waveform]} {
        lappend sdc $line
        dict set periods $clock [list $period $waveform]
    } elseif {[string match "set_clock_uncertainty *" $line]} {
        if {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) \{?(\w+)\}?$} $line -> check value clock]} {
            lappend uncertainties $check $value $clock
        } elseif {[regexp $pair $line -> from_edge from to_edge to check value]} {
            lappend edge_pairs $from_edge $from $to_edge $to $check $value
        } else {
            error "$func_sdc: can't read '$line'"
        }
    }
}
close $file
puts [format "INTEGRATION %-12s grade %s, clocks of %s: %s" $corner $grade [file tail $func_sdc] \
    [join [lmap {clock timing} $periods {format "%s %s ns" $clock [lindex $timing 0]}] {, }]]
set derate $::env(INTEGRATION_DERATE)
set latency $::env(INTEGRATION_LATENCY)
if {$latency ni {balanced none}} {
    error "INTEGRATION_LATENCY is '$latency', not balanced or none"
}

# The top balances its registers to the block's mean insertion in each domain at this corner, which the views session
# wrote beside the model. Each clock's copy for the wrapper's registers takes that insertion as source latency,
# derated as the top's own tree would be. With INTEGRATION_LATENCY=none the registers are clocked as at the pin.
set insertion_file $::env(INTEGRATION_INSERTION)/${design}_${corner}_insertion.txt
set means {}
foreach line [read_lines $insertion_file] {
    if {[regexp {^corner (\S+)$} $line -> written]} {
        if {$written ne $corner} {
            error "$insertion_file is written for $written, not $corner"
        }
    } elseif {[regexp {^clock (\S+) sinks \d+ least \S+ mean (\S+) most \S+$} $line -> clock mean] \
              && [string is double -strict $mean]} {
        dict set means $clock $mean
    } else {
        error "$insertion_file: can't read '$line'"
    }
}
set balance {}
foreach clock $clocks {
    if {![dict exists $means $clock] || ![dict exists $periods $clock]} {
        error "$clock has no mean insertion in $insertion_file or no create_clock in $func_sdc"
    }
    lassign [dict get $periods $clock] period waveform
    lappend sdc "create_clock -name ${clock}_top -period $period[expr {$waveform eq "" ? "" : " -waveform {$waveform}"}]\
                 \[get_ports ${clock}_top\]"
    if {$latency eq "balanced"} {
        set mean [dict get $means $clock]
        lappend sdc [format "set_clock_latency -source -early %.4f \[get_clocks ${clock}_top\]" [expr {(1.0 - $derate) * $mean}]]
        lappend sdc [format "set_clock_latency -source -late %.4f \[get_clocks ${clock}_top\]" [expr {(1.0 + $derate) * $mean}]]
        lappend balance [format "%s %.3f" $clock $mean]
    }
}

# The top's clocks carry the top's uncertainty, which the check takes from the block's constraints. It applies once,
# at every check, the model's included.
foreach {check value clock} $uncertainties {
    lappend sdc "set_clock_uncertainty $check $value \[get_clocks {$clock ${clock}_top}\]"
}

# An edge pair's uncertainty (a clock's duty cycle) replaces the clock's own between those edges, on both copies.
foreach {from_edge from to_edge to check value} $edge_pairs {
    lappend sdc "set_clock_uncertainty -${from_edge}_from \[get_clocks {$from ${from}_top}\]\
                 -${to_edge}_to \[get_clocks {$to ${to}_top}\] $check $value"
}
lappend sdc "set_propagated_clock \[all_clocks\]"

# The data ports feed only the wrapper's launch registers, which are no part of the boundary.
foreach clock $clocks {
    lappend sdc "set_input_delay 0.0 -clock ${clock}_top \[get_ports ${clock}_data\]" \
        "set_false_path -from \[get_ports ${clock}_data\]"
}

# Constant inputs as the functional mode holds them, and the inputs whose hold the block's constraints waive.
dict for {name value} $mode_values(func) {
    set top top_[regsub -all {\W} $name _]
    if {$top in [lmap port $ports {lindex $port 1}]} {
        lappend sdc "set_case_analysis $value \[get_ports $top\]"
    }
}
dict for {name pin} $boundary_pins {
    if {$name in $no_hold} {
        lappend sdc "set_false_path -hold -from \[get_cells [file dirname $pin]\]"
    }
}

# The top's derate applies to the wrapper's registers and its clock latency only. The models carry the block's own
# derates, so the top adds none to them. The wrapper's nets have no wires.
lappend sdc "set_timing_derate -early -cell_delay [expr {1.0 - $derate}] \[get_cells {launch_reg_* capture_reg_*}\]" \
    "set_timing_derate -late -cell_delay [expr {1.0 + $derate}] \[get_cells {launch_reg_* capture_reg_*}\]"
set file [open $out/wrapper_$corner.sdc w]
puts $file [join $sdc "\n"]
close $file
read_sdc $out/wrapper_$corner.sdc

# BOUNDARY SLACK
# Taken at the wrapper's launch register output for an input and at its capture register input for an output, each
# of which sees the paths through that one pin. The flat timing of the wrapper reads the same pins from this file.
set infinite 1e29
set boundary {}
dict for {name pin} $boundary_pins {
    set direction [expr {[dict exists $launched $name] ? "input" : "output"}]
    set setup [get_property [get_pins $pin] slack_max]
    set hold [get_property [get_pins $pin] slack_min]
    if {$setup > $infinite} {
        problem "$corner: setup at $direction $name is unconstrained"
    }
    if {$hold > $infinite && $name ni $no_hold} {
        problem "$corner: hold at $direction $name is unconstrained"
    }
    lappend boundary [format "%s %s %s %s %s" $name $direction $pin \
        [expr {$setup > $infinite ? "-" : [format %.4f $setup]}] [expr {$hold > $infinite ? "-" : [format %.4f $hold]}]]
}
set file [open $out/boundary_$corner.txt w]
puts $file [join $boundary "\n"]
close $file

set late 0.0
set early 1e30
dict for {name clock} $captured {
    set block_pin [get_pins "u_block/$name"]
    set late [expr {max($late, [get_property $block_pin arrival_max_rise], [get_property $block_pin arrival_max_fall])}]
    set early [expr {min($early, [get_property $block_pin arrival_min_rise], [get_property $block_pin arrival_min_fall])}]
}
set file [open $out/clock_to_output_$corner.txt w]
puts $file [format "%.4f\n%.4f" $late $early]
close $file

# The wrapper fails on any violation at the boundary, setup or hold.
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
puts [format "INTEGRATION %-12s grade %s, %d pins, %d arcs, %d inputs and %d outputs timed, worst setup %.3f ns, worst hold %.3f ns" \
    $corner $grade [dict size $liberty_bits] [llength $arc_lines] [dict size $launched] [dict size $captured] \
    $setup $hold]
puts [format "INTEGRATION %-12s late and early models, wrapper registers at %s, top derate %.0f%% on the wrapper only" \
    $corner [expr {$latency eq "balanced" ? "the mean insertion ([join $balance {, }] ns)" : "no latency"}] \
    [expr {100 * $derate}]]
foreach {check slack} [list setup $setup hold $hold] {
    if {$slack > $infinite} {
        problem "$corner: the wrapper has no $check check"
    } elseif {$slack < 0.0} {
        problem [format "%s: the wrapper misses %s by %.3f ns" $corner $check [expr {-$slack}]]
    }
}
puts "INTEGRATION $corner inputs held constant, shift clock or unloaded, so untimed: [lsort -dictionary $untimed]"
finish "$corner, grade $grade: abstract and models match the netlist's [dict size $netlist_bits] ports, every used pin timed"
