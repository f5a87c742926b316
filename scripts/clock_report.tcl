# LIBRARIES AND DESIGN
# One corner of the table per session: the cells' Liberty of the corner, and the SRAMs' typical views, which are all
# they have.
source scripts/corner_table.tcl
set corner $::env(CORNER)
set cell_liberty [corner_liberty $corner]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $cell_liberty
foreach liberty $::env(MACRO_LIBS) {
    read_liberty $liberty
}
read_def $::env(CHECK_DEF)
read_sdc $::env(FUNC_SDC)

# The tree is judged at the corner's nominal delays; the derates belong to the timing sign-off.
unset_timing_derate
set_propagated_clock [all_clocks]

# PARASITICS
# The flow's extraction for the corner's role: maximum RC for the slow corners, nominal for typical, minimum for the
# fast ones. A corner without its extraction fails; placement estimates would read some 0.3 ns early at ss.
set spef [corner_spef $::env(CHECK_SPEF_DIR) $::env(DESIGN) $corner]
if {![file exists $spef]} {
    error "no extraction for $corner: $spef"
}
read_spef $spef
set parasitics "extracted ($spef)"

# INSERTION DELAY
# A domain's sinks are the clock pins of its registers: flip-flops, latches (lockup latches count with the clock
# that opens them) and the SRAMs' clock pins. Insertion is the late arrival of the rising edge at the pin.
set figures [open $::env(CLOCK_FIGURES).tmp w]
puts $figures "written by scripts/clock_report.tcl"
puts $figures "corner $corner"
puts $figures "liberty $cell_liberty"
puts $figures "parasitics $parasitics"
puts "corner $corner ([corner_label $corner]), parasitics $parasitics"
foreach clock {core_clk axi_clk rmii_ref aon_clk} {
    set sinks [all_registers -clock $clock -clock_pins]
    if {[llength $sinks] == 0} {
        error "$clock reaches no register"
    }
    set count 0
    set total 0.0
    set earliest ""
    set latest ""
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "$clock: no arrival at [get_full_name $pin]"
        }
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
            set earliest_pin [get_full_name $pin]
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        set total [expr {$total + $arrival}]
        incr count
    }
    set mean [expr {$total / $count}]
    set skew [expr {$latest - $earliest}]
    puts $figures [format "clock %s sinks %d min %.4f max %.4f mean %.4f skew %.4f" $clock $count $earliest $latest $mean $skew]
    puts [format "%-8s %5d sinks  insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $clock $count $earliest $latest $mean $skew]
    puts "         earliest $earliest_pin"
    puts "         latest   $latest_pin"
}
close $figures
file rename -force $::env(CLOCK_FIGURES).tmp $::env(CLOCK_FIGURES)
