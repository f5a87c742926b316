# LIBRARIES AND DESIGN
# One session on the slow corner, functional mode, at the grade that SPEED_GRADE names. A stage after the tree is
# timed with propagated clocks, on the corner's extraction where one is given; a placed stage with ideal clocks.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
define_corners func_slow
read_liberty -corner func_slow $::env(SLOW_LIB)
foreach liberty $::env(MACRO_LIBS) {
    read_liberty -corner func_slow $liberty
}
read_db $::env(CLASS_DB)
if {$::env(CLASS_TREE) eq "built"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
if {$::env(CLASS_SPEF) ne ""} {
    if {![file exists $::env(CLASS_SPEF)]} {
        error "no $::env(CLASS_SPEF)"
    }
    read_spef $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}
set_cmd_units -time ns

# CLASSES
# Each class is a set of ends, or of starts, of the functional paths; the worst setup slack of each is reported with
# its path's end points. A class that matches no pin stops the report.
set buffer_macros "u_buffer.bank\[*\].*.macro"
set classes [list \
    "all ends" {} {} \
    "SRAM clock-gate enables" {} [get_pins -hierarchical *u_macro_clock_gate.gate_cell/GATE] \
    "buffer read address" {} [get_pins $buffer_macros/addr1*] \
    "buffer write steering" {} [get_pins [list $buffer_macros/addr0* $buffer_macros/din0* $buffer_macros/wmask0* \
                                              $buffer_macros/csb0 $buffer_macros/web0]] \
    "link and table SRAM inputs" {} [get_pins [list u_queue_manager.link_memory.macro/*0* u_lookup.table_*.macro/*0* \
                                                  u_queue_manager.link_memory.macro/*1* u_lookup.table_*.macro/*1*]] \
    "host inputs" [get_ports {host_rx_* host_tx_ready}] {} \
    "host_tx_ready" [get_ports host_tx_ready] {} \
    "host outputs" {} [get_ports {host_rx_ready host_tx_valid host_tx_first host_tx_last host_tx_data* host_tx_keep*}] \
    "AXI inputs" [get_ports s_axi_*] {} \
    "AXI outputs and irq" {} [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
                                          s_axi_rvalid s_axi_rdata* s_axi_rresp* irq}] \
]

set report [open $::env(CLASS_REPORT) w]
puts $report [format "%-28s %9s  %s" class slack path]
foreach {name from to} $classes {
    set options [list -path_delay max -group_path_count 1 -sort_by_slack]
    if {$name ne "all ends" && ![llength $from] && ![llength $to]} {
        error "class '$name' matches no pin"
    }
    if {[llength $from]} {
        lappend options -from $from
    }
    if {[llength $to]} {
        lappend options -to $to
    }
    set paths [find_timing_paths {*}$options]
    if {![llength $paths]} {
        error "class '$name' has no timed path"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set line [format "%-28s %9.3f  %s -> %s" $name $slack $start $end]
    puts $report $line
    puts "class $line"
}
close $report
