# LIBRARIES AND DESIGN
# One session on one corner of the table, functional mode, at the grade that SPEED_GRADE names. A stage after the
# tree is timed with propagated clocks, on the extraction of the corner's role where a folder is given; a placed
# stage with ideal clocks.
source scripts/corner_table.tcl
set corner $::env(CLASS_CORNER)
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
read_db $::env(CLASS_DB)
if {$::env(CLASS_TREE) eq "built"} {
    set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
if {$::env(CLASS_SPEF_DIR) ne ""} {
    set spef [corner_spef $::env(CLASS_SPEF_DIR) $::env(DESIGN) $corner]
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

set report [open $::env(CLASS_REPORT).tmp w]
puts $report "path classes, setup at [corner_label $corner] ($corner), func, speed grade $::env(SPEED_GRADE), $::env(CLASS_DB)"
puts $report "parasitics $parasitics, clocks $::env(CLASS_TREE); written by scripts/path_classes.tcl"
puts $report ""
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
file rename -force $::env(CLASS_REPORT).tmp $::env(CLASS_REPORT)
