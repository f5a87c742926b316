# SETTINGS
set top $::env(SYNTH_TOP)
set netlist [lindex $argv 0]
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The cells' slow corner comes first, since it sets the time unit; the macros' typical views follow.
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
read_lef -tech $::env(SYNTH_TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers keep the names and polarity of the RTL, so the register check of sign-off and the equivalence
# check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
# The inner stages go beside the netlist as hints for the equivalence check; they leave the netlist as it is.
synthesize -effort high -stages [file join [file dirname $netlist] stages]
report_results
report_cell_usage
write_netlist $netlist
