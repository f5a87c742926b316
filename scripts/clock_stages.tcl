# CLOCK TREE STAGES
# Every stage of each functional clock's tree at one corner of the table: the cell, the load it drives, its fanout,
# the late rising arrival at its clock input and at its output, and the stage that drives it; then every sink with
# its arrival and the stage that drives it. scripts/clock_stages.py reads two corners' files and writes the stage
# tables of the earliest and latest sinks with the cold-to-hot ratio of each stage.
source scripts/corner_table.tcl
set corner $::env(CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty [corner_liberty $corner]
foreach liberty $::env(MACRO_LIBS) {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)
read_sdc $::env(FUNC_SDC)
# The tree at the corner's nominal delays, as the clock report reads it.
unset_timing_derate
set_propagated_clock [all_clocks]
set spef [corner_spef $::env(CHECK_SPEF_DIR) $::env(DESIGN) $corner]
if {![file exists $spef]} {
    error "no extraction for $corner: $spef"
}
read_spef $spef

set out [open $::env(STAGE_FIGURES).tmp w]
puts $out "# written by scripts/clock_stages.tcl"
puts $out "corner\t$corner"
puts $out "parasitics\t$spef"
set scene [sta::cmd_scene]
set stages 0
foreach clock {core_clk axi_clk rmii_ref aon_clk} {
    set sink_pins [all_registers -clock $clock -clock_pins]
    if {[llength $sink_pins] == 0} {
        error "$clock reaches no register"
    }
    set is_sink [dict create]
    foreach pin $sink_pins {
        dict set is_sink [get_full_name $pin] 1
    }
    # Breadth first from the clock's port through every cell that is not a sink.
    set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    set queue [list [list [get_nets $source] "-" 0]]
    set seen [dict create]
    set sinks 0
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net parent depth
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set name [get_full_name $pin]
            set arrival [get_property $pin arrival_max_rise]
            if {[dict exists $is_sink $name]} {
                if {![string is double -strict $arrival]} {
                    error "$clock: no arrival at sink $name"
                }
                puts $out [format "sink\t%s\t%s\t%s\t%.5f\t%d" $clock $name $parent $arrival $depth]
                incr sinks
                continue
            }
            set cell [get_cells -of_objects $pin]
            set instance [get_full_name $cell]
            if {[dict exists $seen $instance] || ![string is double -strict $arrival]} {
                continue
            }
            dict set seen $instance 1
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set out_net [get_nets -of_objects $output]
                if {$out_net eq "" || $out_net eq "NULL"} {
                    continue
                }
                set out_arrival [get_property $output arrival_max_rise]
                if {![string is double -strict $out_arrival]} {
                    continue
                }
                set load [expr {[$out_net capacitance $scene max] * 1e12}]
                set fanout [expr {[llength [get_pins -of_objects $out_net]] - 1}]
                puts $out [format "stage\t%s\t%s\t%s\t%s\t%.5f\t%.5f\t%.5f\t%d\t%s\t%d" $clock $instance \
                    [get_property $cell ref_name] [get_full_name $pin] $arrival $out_arrival $load $fanout $parent $depth]
                incr stages
                lappend queue [list $out_net $instance [expr {$depth + 1}]]
            }
        }
    }
    if {$sinks != [llength $sink_pins]} {
        error "$clock: the walk reached $sinks of [llength $sink_pins] sinks"
    }
    puts "clock_stages: $corner $clock $sinks sinks"
}
close $out
file rename -force $::env(STAGE_FIGURES).tmp $::env(STAGE_FIGURES)
puts "clock_stages: $corner $stages stages written to $::env(STAGE_FIGURES)"
