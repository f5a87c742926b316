set design $::env(DESIGN)
set views $::env(INTEGRATION_VIEWS)
set out $::env(INTEGRATION_OUT)
set corner $::env(INTEGRATION_CORNER)
set grade $::env(INTEGRATION_GRADE)
set func_sdc $views/${design}_func_$grade.sdc
set tolerance $::env(INTEGRATION_TOLERANCE)
set problems 0

proc problem {text} {
    incr ::problems
    if {$::problems <= 40} {
        puts "INTEGRATION FAIL: $text"
    }
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    return $lines
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# BOUNDARY
# The pins that the model run timed, each with the wrapper register pin that stands for it.
set boundary {}
set register_pins {}
foreach line [read_lines $out/boundary_$corner.txt] {
    if {[llength $line] != 5 || ![regexp {^(launch_reg_\d+/Q|capture_reg_\d+/D)$} [lindex $line 2]]} {
        error "$out/boundary_$corner.txt: can't read '$line'"
    }
    lappend boundary $line
    dict set register_pins [lindex $line 0] [lindex $line 2]
}

# FLAT NETLIST
# The wrapper's registers go into the block's own module, on the nets of the ports that they drive or catch, and
# those ports become wires. Read through a hierarchy instead, the port nets would be left without their wires.
set wrapper [read_text $out/wrapper_$corner.v]
set registers {}
foreach {match instance clock data q} [regexp -all -inline \
        {sky130_fd_sc_hd__dfxtp_1 ((?:launch|capture)_reg_\d+) \(\.CLK\((\w+)\), \.D\((\w+)\), \.Q\((\w*)\)\);} $wrapper] {
    dict set registers $instance [list $clock $data]
}
set wrapper_ports [regexp -all -inline -line {^  input (\w+);$} $wrapper]
set wrapper_ports [lmap {match name} $wrapper_ports {set name}]

set text [read_text $views/$design.v]
if {![regexp -indices "\\mmodule\\s+$design\\s*\\(\[^;\]*\\);" $text header]} {
    error "no module $design in $views/$design.v"
}
set end [string first endmodule $text [lindex $header 1]]
set body [string range $text [lindex $header 1]+1 $end-1]

# Declarations of the ports that carry a boundary pin turn into wires; the others stay ports.
set converted {}
dict for {name pin} $register_pins {
    dict set converted [regsub {\[\d+\]$} $name {}] 1
}
set kept {}
set bits {}
set pieces {}
set at 0
foreach range [regexp -all -indices -inline {\m(?:input|output|inout)\s+(?:\[\s*\d+\s*:\s*\d+\s*\]\s*)?[^;]+;} $body] {
    lassign $range first last
    set declaration [string range $body $first $last]
    regexp {^(\w+)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);$} $declaration -> direction bus high low names
    set lines {}
    foreach name [split $names ,] {
        set name [string trim $name]
        if {$bus eq ""} {
            lappend bits $name
        } else {
            for {set index [expr {min($high, $low)}]} {$index <= max($high, $low)} {incr index} {
                lappend bits "$name\[$index\]"
            }
        }
        if {[dict exists $converted $name]} {
            lappend lines "wire $bus$name;"
        } else {
            lappend lines "$direction $bus$name;"
            lappend kept $name
        }
    }
    lappend pieces [string range $body $at $first-1] [join $lines "\n "]
    set at [expr {$last + 1}]
}
lappend pieces [string range $body $at end]
set body [join $pieces ""]
dict for {name pin} $register_pins {
    if {$name ni $bits} {
        error "$name is no port of module $design in $views/$design.v"
    }
}

# New ports are the wrapper's own clock and data ports; top_* ports stand for block pins and keep the block's names.
set added {}
foreach port $wrapper_ports {
    if {$port ni $bits && ![string match top_* $port]} {
        lappend added $port
    }
}
set lines [list "module ${design}_wrapper ([join [concat $kept $added] {, }]);"]
foreach port $added {
    lappend lines " input $port;"
}
lappend lines $body
dict for {name pin} $register_pins {
    set instance [file dirname $pin]
    if {![dict exists $registers $instance]} {
        error "$out/wrapper_$corner.v has no register $instance"
    }
    lassign [dict get $registers $instance] clock data
    if {[string match launch_* $instance]} {
        lappend lines " sky130_fd_sc_hd__dfxtp_1 $instance (.CLK($clock), .D($data), .Q($name));"
    } else {
        lappend lines " sky130_fd_sc_hd__dfxtp_1 $instance (.CLK($clock), .D($name), .Q());"
    }
}
lappend lines "endmodule"
set file [open $out/flat_$corner.v w]
puts $file [join $lines "\n"]
close $file
unset text body pieces wrapper

# FLAT PARASITICS
# The corner's SPEF with each boundary port node renamed to the register pin that takes its place, in the
# connections and in every capacitor and resistor. The copy is removed once it is read.
set nodes {}
dict for {name pin} $register_pins {
    dict set nodes $name [string map {/ :} $pin]
}
set input [open $views/${design}_$corner.spef]
set output [open $out/flat_$corner.spef w]
set section ""
set renamed {}
while {[gets $input line] >= 0} {
    switch -glob -- $line {
        {\*DESIGN *} {set line "*DESIGN \"${design}_wrapper\""}
        {\*PORTS*} {set section ports}
        {\*D_NET *} {set section net}
        {\*CONN*} {set section connections}
        {\*CAP*} - {\*RES*} {set section elements}
        {\*END*} {set section ""}
        default {
            set words [split $line " "]
            if {$section eq "elements"} {
                foreach position {1 2} {
                    set word [lindex $words $position]
                    if {[dict exists $nodes $word]} {
                        lset words $position [dict get $nodes $word]
                        set line [join $words " "]
                    }
                }
            } elseif {$section eq "connections" && [lindex $words 0] eq "*P" && [dict exists $nodes [lindex $words 1]]} {
                set node [dict get $nodes [lindex $words 1]]
                set line "*I $node [expr {[string match launch_* $node] ? "O" : "I"}]"
                dict incr renamed [lindex $words 1]
            } elseif {$section eq "ports" && [dict exists $nodes [lindex $words 0]]} {
                continue
            }
        }
    }
    puts $output $line
}
close $input
close $output
dict for {name node} $nodes {
    if {![dict exists $renamed $name] || [dict get $renamed $name] != 1} {
        error "$views/${design}_$corner.spef: the net of port $name was not found once"
    }
}

# LIBRARIES
source scripts/corner_table.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty [corner_liberty $corner]
foreach macro_liberty $::env(MACRO_LIBS) {
    read_liberty $macro_liberty
}

read_verilog $out/flat_$corner.v
link_design ${design}_wrapper
read_spef $out/flat_$corner.spef
file delete $out/flat_$corner.spef

# CONSTRAINTS
# The wrapper's clocks, latency, uncertainty, constants and derate as the model run read them, with the top ports of
# block pins under the block's names, then the block's derates and clock-gating margins from its functional
# constraints. The wrapper's registers keep the top's derate, which is set on them.
set top_names {}
foreach bit $bits {
    dict set top_names top_[regsub -all {\W} $bit _] $bit
}
set sdc {}
foreach line [read_lines $out/wrapper_$corner.sdc] {
    foreach {match port} [regexp -all -inline {\[get_ports (top_\w+)\]} $line] {
        if {![dict exists $top_names $port] || [dict get $top_names $port] ni $kept} {
            error "$out/wrapper_$corner.sdc: $port is no port of the flat netlist"
        }
        set line [string map [list $match "\[get_ports [dict get $top_names $port]\]"] $line]
    }
    lappend sdc $line
}
set file [open $out/flat_$corner.sdc w]
puts $file [join $sdc "\n"]
close $file
read_sdc $out/flat_$corner.sdc
set block_lines [read_lines $func_sdc]
set derates [lsearch -all -inline -regexp $block_lines {^set_timing_derate }]
if {![llength $derates]} {
    problem "$func_sdc has no set_timing_derate: the block's derates are unknown"
}
foreach line [concat $derates [lsearch -all -inline -regexp $block_lines {^set_clock_gating_check }]] {
    eval $line
}

# BOUNDARY SLACK
# Each pin's setup and hold slack, flat against the models', at the wrapper pins that the model run chose.
set infinite 1e29
set lines {}
set compared 0
set optimism -1e30
set pessimism -1e30
set worst {model,setup 1e30 model,hold 1e30 flat,setup 1e30 flat,hold 1e30}
foreach line $boundary {
    lassign $line name direction pin model(setup) model(hold)
    set flat(setup) [get_property [get_pins $pin] slack_max]
    set flat(hold) [get_property [get_pins $pin] slack_min]
    foreach check {setup hold} {
        if {$model($check) eq "-"} {
            if {$flat($check) < $infinite} {
                problem [format "%s: %s %s has %.3f ns of flat %s slack, but no %s check in the models" \
                    $corner $direction $name $flat($check) $check $check]
            }
            continue
        }
        if {$flat($check) > $infinite} {
            problem "$corner: $check at $direction $name is timed in the models but unconstrained flat"
            continue
        }
        incr compared
        set difference [expr {$model($check) - $flat($check)}]
        lappend lines [format "%-24s %-6s %-5s model %8.3f flat %8.3f model-flat %+7.3f" \
            $name $direction $check $model($check) $flat($check) $difference]
        if {$difference > $optimism} {
            set optimism $difference
            set optimism_at "$name $check"
        }
        if {-$difference > $pessimism} {
            set pessimism [expr {-$difference}]
            set pessimism_at "$name $check"
        }
        foreach {run slack} [list model $model($check) flat $flat($check)] {
            if {$slack < [dict get $worst $run,$check]} {
                dict set worst $run,$check $slack
            }
        }
        if {$difference > $tolerance} {
            problem [format "%s: the models are optimistic at %s %s, %s slack %.3f ns against %.3f ns flat (%+.3f)" \
                $corner $direction $name $check $model($check) $flat($check) $difference]
        }
        if {$flat($check) < 0.0} {
            problem [format "%s: flat, %s %s misses %s by %.3f ns" $corner $direction $name $check [expr {-$flat($check)}]]
        }
    }
}
set file [open $out/flat_$corner.txt w]
puts $file [join [lsort -real -decreasing -index 8 $lines] "\n"]
close $file

# SUMMARY
if {!$compared} {
    problem "$corner: no boundary check to compare"
} else {
    puts [format "INTEGRATION %-12s grade %s, models against flat at %d checks: worst setup %.3f / %.3f ns, worst hold %.3f / %.3f ns,\
                  largest pessimism %.3f ns (%s), largest optimism %.3f ns (%s), tolerance %.3f ns" \
        $corner $grade $compared [dict get $worst model,setup] [dict get $worst flat,setup] [dict get $worst model,hold] \
        [dict get $worst flat,hold] $pessimism $pessimism_at $optimism $optimism_at $tolerance]
}
if {$problems > 40} {
    puts "INTEGRATION FAIL: [expr {$problems - 40}] more problems"
}
if {$problems} {
    exit 1
}
puts "INTEGRATION PASS: $corner, grade $grade: no model slack above the flat slack by more than $tolerance ns,\
      no flat violation"
