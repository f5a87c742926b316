# The views of one corner, each in a session of its own: with several corners loaded, the fast model would take
# the slow corner's clock-to-output and hide hold misses at the top level.
set corner $::env(VIEW_CORNER)
set liberty [dict get {slow SLOW_LIB typical TYPICAL_LIB fast FAST_LIB} $corner]
set rc [dict get {slow max typical nom fast min} $corner]
set build $::env(BUILD)
set handoff $build/handoff
file mkdir $handoff

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env($liberty)
foreach macro_liberty $::env(MACRO_LIBS) {
    read_liberty $macro_liberty
}
set cell_libraries [get_libs sky130_fd_sc_hd__*]
if {[llength $cell_libraries] != 1} {
    error "the $corner view needs one cell library, found [llength $cell_libraries]"
}
read_db $build/final/$::env(DESIGN).odb

# The functional constraints without driving cells, derates and uncertainty, which the top applies itself to every
# arc of the model. Each arc carries the extracted tree from the block's clock pin to its registers.
set ::clock_tree_built 1
read_sdc -mode model $handoff/$::env(DESIGN)_model.sdc
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre
write_spef $handoff/$::env(DESIGN)_$corner.spef
read_spef $handoff/$::env(DESIGN)_$corner.spef

# CLOCKS
# Insertion and skew of each domain at this corner, on the extracted wires of the final database.
set clock_report $build/reports/clocks_$corner.txt
report_clock_latency -digits 3 > $clock_report
report_clock_skew -digits 3 >> $clock_report
report_clock_skew -hold -digits 3 >> $clock_report

# The mean arrival at each domain's register and SRAM clock pins is what the top balances its own registers to, so it
# is written beside the model for the integration check.
set insertion [open $handoff/$::env(DESIGN)_${corner}_insertion.txt w]
puts $insertion "corner $corner"
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [lmap pin [all_registers -clock $name -clock_pins] {get_property $pin arrival_max_rise}]
    if {![llength $arrivals]} {
        error "$name reaches no register"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $insertion [format "clock %s sinks %d least %.4f mean %.4f most %.4f" $name [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
close $insertion

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$corner $handoff/$::env(DESIGN)_$corner.lib

if {$corner eq "typical"} {
    # ABSTRACT, NETLIST AND CONSTRAINTS
    # Written once, in the typical session. The netlist keeps the antenna diodes and leaves out fill, decap and taps,
    # which have no logic. The constraints of both modes are written resolved, with the port budgets' reference pins.
    # Each layer that the block uses is blocked over the whole die, pins aside, so the abstract stays small and the
    # top routes nothing through the block.
    write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN).lef
    write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
        $handoff/$::env(DESIGN).v
    read_sdc -mode func $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    write_sdc -mode func $handoff/$::env(DESIGN)_func.sdc
    write_sdc -mode shift $handoff/$::env(DESIGN)_shift.sdc
}
