# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach liberty $::env(MACRO_LIBS) {
    read_liberty $liberty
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

proc open_stage {name} {
    global build
    read_db $build/$name/$::env(DESIGN).odb
    read_sdc $::env(FUNC_SDC)
    source $::env(RC_TCL)
}

# SCAN AND CLOCKS
# The scan twin of a flip-flop of the kit: sdf* for df*, sedf* for edf*, with the same drive.
proc scan_twin {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        error "$master_name has no scan twin in the library"
    }
    return $twin
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return "NULL"
}

# A register's domain is the port on A0 of the clock mux that its clock comes from, traced back through clock gates,
# buffers and inverters; an odd number of inverters, or a falling-edge register or open-low latch, puts it on the
# falling edge.
proc clock_domain {flop} {
    set clock [$flop findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$flop findITerm GATE_N]
    }
    set net [$clock getNet]
    set inverted [regexp {n_\d+$} [[$flop getMaster] getName]]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*__mux2_*" $master]} {
            set functional [[[$inst findITerm A0] getNet] getBTerms]
            if {[llength $functional] != 1} {
                break
            }
            return [list [[lindex $functional 0] getName] [expr {$inverted ? "fall" : "rise"}]]
        }
        if {[string match "*lclkp*" $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match "*__clkinv*" $master] || [string match "*__inv_*" $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match "*__clkbuf*" $master] || [string match "*__buf_*" $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "[$flop getName]: clock does not lead back to a clock mux"
}

# A register whose data comes straight from a port or from a register of another domain is the first stage of a
# synchronizer.
proc synchronizer_first_stage {flop} {
    set data [[$flop findITerm D] getNet]
    if {$data eq "NULL"} {
        return 0
    }
    if {[llength [$data getBTerms]] > 0} {
        return 1
    }
    set source [driver_of $data]
    if {$source eq "NULL" || [[$source getInst] findITerm CLK] eq "NULL"} {
        return 0
    }
    return [expr {[clock_domain [$source getInst]] ne [clock_domain $flop]}]
}

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
