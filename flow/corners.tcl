# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# CORNERS
# The layout stages time and repair at the corners that REPAIR_CORNERS names, out of the Makefile's corner table:
# setup at the slow ones and hold at the slow and fast ones, in both modes. The SRAMs have a typical view only,
# which every corner reads under the constraints' derate. The scenes defined here, func_CORNER, belong to the first
# mode read, func; shift gets scenes of its own, shift_CORNER, on the same libraries.
source scripts/corner_table.tcl
set ::repair_corners $::env(REPAIR_CORNERS)
foreach corner $::repair_corners {
    corner_role $corner
}

# The repair corners of one role, in the order given.
proc repair_corners {role} {
    return [lmap corner $::repair_corners {expr {[corner_role $corner] eq $role ? $corner : [continue]}}]
}

# Insertion is the latest rising arrival at a register or SRAM clock pin. The timer's latency report gives it for one
# clock in one scene, derates included.
proc latest_clock_arrival {clock scene} {
    with_output_to_variable text [list report_clock_latency -scenes $scene -clocks $clock -digits 4]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $text -> early late]} {
        error "no rising latency of $clock in $scene:\n$text"
    }
    return $late
}

# The latest core_clk sink less the latest axi_clk sink at each repair corner of a role, in the order of the corners.
# The core_clk tree drives heavier loads, so it slows more than axi_clk's when cold and the differences part.
proc core_axi_gaps {role} {
    return [lmap corner [repair_corners $role] {
        expr {[latest_clock_arrival core_clk func_$corner] - [latest_clock_arrival axi_clk func_$corner]}
    }]
}

# Buffers and inverters of the trees that the scan enable and the test mode drive. Both are held by case analysis in
# every mode, so power recovery would take the trees down to the smallest cells.
proc test_tree_cells {} {
    set cells {}
    set nets [lmap port {scan_en test_mode} {[[ord::get_db_block] findBTerm $port] getNet}]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![regexp {__(clk)?(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
                continue
            }
            if {[lsearch -exact $cells [$inst getName]] < 0} {
                lappend cells [$inst getName]
                lappend nets [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
            }
        }
    }
    return $cells
}

# Cells that drive SRAM inputs. The SRAM pins are held to the constraints' slew limit, which a long net into a macro
# meets narrowly, so recovery leaves their drivers as they are.
proc macro_driver_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
                lappend cells [[$driver getInst] getName]
            }
        }
    }
    return [lsort -unique $cells]
}

# Power recovery at the slow corners, with the test trees and the SRAM drivers left as they are.
proc recover_power {margin} {
    set cells [lsort -unique [concat [test_tree_cells] [macro_driver_cells]]]
    foreach name $cells {
        [[ord::get_db_block] findInst $name] setDoNotTouch 1
    }
    repair_timing -recover_power 100 -setup_margin $margin
    foreach name $cells {
        [[ord::get_db_block] findInst $name] setDoNotTouch 0
    }
    puts "power recovery: [llength $cells] cells of the test trees and SRAM drivers kept"
}

if {![llength [repair_corners slow]] || ![llength [repair_corners fast]]} {
    error "REPAIR_CORNERS ($::repair_corners) needs a slow and a fast corner"
}

define_corners {*}[lmap corner $::repair_corners {string cat func_ $corner}]
foreach corner $::repair_corners {
    read_liberty -corner func_$corner [corner_liberty $corner]
    foreach liberty $::env(MACRO_LIBS) {
        read_liberty -corner func_$corner $liberty
    }
}

# STAGE FILES
set build $::env(BUILD)
file mkdir $build/reports

proc save_stage {name} {
    global build
    file mkdir $build/$name
    write_db $build/$name/$::env(DESIGN).odb
    write_def $build/$name/$::env(DESIGN).def
    write_verilog $build/$name/$::env(DESIGN).v
}

# Both modes, with the port budgets taken from the tree once it is built. The shift scenes come first, since the
# tester's budget counts from the mean arrival of scan_clk, which is measured in those scenes.
proc read_modes {} {
    read_sdc -mode func $::env(FUNC_SDC)
    if {"shift_[lindex $::repair_corners 0]" ni [lmap scene [sta::scenes] {$scene name}]} {
        set_mode shift
        foreach corner $::repair_corners {
            define_scene shift_$corner -mode shift -liberty [concat [corner_liberty $corner] $::env(MACRO_LIBS)]
        }
    }
    read_sdc -mode shift $::env(SHIFT_SDC)
    set_mode func
}

proc open_stage {name} {
    global build
    read_db $build/$name/$::env(DESIGN).odb
    set ::clock_tree_built 1
    read_modes
    source $::env(RC_TCL)
    set_dont_use $::env(DONT_USE)
    set_routing_layers -signal met1-met4 -clock met3-met4
}

# EXTRACTION
# The kit's rules: maximum RC for the slow corners, minimum for the fast ones and nominal for typical. Each role's
# SPEF is written to the directory given; those of the repair corners are read back for the scenes of both modes.
proc extract_spef {rc file} {
    extract_parasitics -ext_model_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.$rc.calibre
    write_spef $file
}

proc time_extracted {directory} {
    file mkdir $directory
    foreach role {slow fast typical} {
        extract_spef [dict get {slow max fast min typical nom} $role] $directory/$::env(DESIGN)_$role.spef
    }
    foreach corner $::repair_corners {
        foreach mode {func shift} {
            read_spef -corner ${mode}_$corner [corner_spef $directory $::env(DESIGN) $corner]
        }
    }

    # Port budgets take their reference register when the constraints are read, so they are read again on the
    # extracted wires. Chosen on the estimates, the tester's reference in shift lay 0.07 ns later at ff than on the
    # wires, which hid a hold miss at the AXI inputs that sign-off found.
    read_modes
}

# Violations that the router's report lists.
proc routing_violations {report} {
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# ROUTER HOOKS
# Options and steps that only the router of tools/ knows come from the hook file; without one they are left out.
proc hook_options {step} {
    return {}
}

proc hook_step {step} {
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
    source $::env(PNR_HOOKS)
}

# REPORTS
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Worst setup and hold slack and setup TNS of each scene, one line each, into the file and the log.
proc report_scenes {heading file} {
    set report [open $file a]
    puts $report "==== $heading"
    foreach scene [sta::scenes] {
        set name [$scene name]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        set line [format "%-10s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns  tns %9.3f ns" $name $setup $total $hold $hold_total]
        puts $report $line
        puts "$heading: $line"
    }
    close $report
    report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3 >> $file
    report_checks -path_delay min -group_path_count 2 -digits 3 >> $file
}
