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

# SCAN CELLS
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

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
