# The views of one corner, each in a session of its own: with several corners loaded, the fast model would take
# the slow corner's clock-to-output and hide hold misses at the top level. The corner's session extracts and
# writes the parasitics, the clock reports and the nominal model; a late and an early session then each write one
# library of the hand-off from those parasitics, with the block's derates.
set corner $::env(VIEW_CORNER)
set bound [expr {[info exists ::env(VIEW_BOUND)] ? $::env(VIEW_BOUND) : "nominal"}]
if {$bound ni {nominal late early}} {
    error "VIEW_BOUND is '$bound', not late or early"
}
source scripts/corner_table.tcl
set liberty [corner_liberty $corner]
set design $::env(DESIGN)
set build $::env(BUILD)
set handoff $build/handoff
file mkdir $handoff

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $liberty
foreach macro_liberty $::env(MACRO_LIBS) {
    read_liberty $macro_liberty
}
set cell_libraries [get_libs sky130_fd_sc_hd__*]
if {[llength $cell_libraries] != 1} {
    error "the $corner view needs one cell library, found [llength $cell_libraries]"
}
read_db $build/final/$design.odb

# The functional constraints without driving cells, derates and uncertainty. Each arc carries the extracted tree
# from the block's clock pin to its registers.
set ::clock_tree_built 1
read_sdc -mode model $handoff/${design}_model.sdc
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

if {$bound eq "nominal"} {
    # PARASITICS
    # By the corner's role: maximum RC for a slow corner, minimum for a fast one, nominal for typical.
    extract_parasitics -ext_model_file $::env(RCX_RULES_DIR)/rules.openrcx.sky130A.[corner_rc $corner].calibre
    write_spef $handoff/${design}_$corner.spef
    read_spef $handoff/${design}_$corner.spef

    # CLOCKS
    # Insertion and skew of each domain at this corner, on the extracted wires of the final database.
    set clock_report $build/reports/clocks_$corner.txt
    report_clock_latency -digits 3 > $clock_report
    report_clock_skew -digits 3 >> $clock_report
    report_clock_skew -hold -digits 3 >> $clock_report

    # The mean arrival at each domain's register and SRAM clock pins is what the top balances its own registers to,
    # so it is written beside the model for the integration check.
    set insertion [open $handoff/${design}_${corner}_insertion.txt w]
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

    # NOMINAL MODEL
    # Without the block's derates, as release 1.1 handed it off. It is not handed off, and the integration check
    # must reject it.
    write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib

    if {$corner eq [lindex [corner_names typical] 0]} {
        # ABSTRACT, NETLIST AND CONSTRAINTS
        # Written once, in the typical corner's session. The netlist keeps the antenna diodes and leaves out fill,
        # decap and taps, which have no logic. The constraints of both modes are written resolved, with the port
        # budgets' reference pins. Each layer that the block uses is blocked over the whole die, pins aside, so the
        # abstract stays small and the top routes nothing through the block.
        write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
        write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1} \
            $handoff/$design.v
        read_sdc -mode shift $::env(SHIFT_SDC)
        write_sdc -mode shift $handoff/${design}_shift.sdc

        # FUNCTIONAL CONSTRAINTS OF EACH GRADE
        # The top reads no SPEED_GRADE, so each grade's file is written with its own periods resolved. A grade whose
        # core_clk period equals another's means that SPEED_GRADE was not taken.
        set flow_grade $::env(SPEED_GRADE)
        set grade_periods {}
        foreach grade $::env(SPEED_GRADES) {
            set ::env(SPEED_GRADE) $grade
            set grade_sdc $handoff/${design}_func_$grade.sdc
            read_sdc -mode func_$grade $::env(FUNC_SDC)
            write_sdc -mode func_$grade $grade_sdc
            set file [open $grade_sdc]
            set found [regexp -line {^create_clock -name core_clk -period (\S+) } [read $file] -> period]
            close $file
            if {!$found} {
                error "$grade_sdc creates no core_clk"
            }
            if {$period in [dict values $grade_periods]} {
                error "grades [dict keys $grade_periods] and $grade give core_clk the same $period ns period"
            }
            dict set grade_periods $grade $period
            puts "views $corner: $grade_sdc, core_clk period $period ns"
        }
        set ::env(SPEED_GRADE) $flow_grade
    }
} else {
    # PARASITICS
    # The corner session's extraction, so that the nominal, late and early models see the same wires.
    read_spef $handoff/${design}_$corner.spef

    # CLOCK TO OUTPUT, WITHOUT DERATE
    set arrival [expr {$bound eq "late" ? "arrival_max" : "arrival_min"}]
    set outputs {}
    foreach port [all_outputs] {
        set rise [get_property $port ${arrival}_rise]
        set fall [get_property $port ${arrival}_fall]
        if {abs($rise) < 1e20 && abs($fall) < 1e20} {
            dict set outputs [get_name $port] [list $rise $fall]
        }
    }

    # DERATES
    # The block's OCV, as its sign-off applies it: early and late on cells and wires, clock and data paths alike, with
    # the SRAMs' larger factors. The model writer puts it into the setup and hold checks.
    source $handoff/${design}_model_derates.sdc

    # The model writer leaves the derates off the clock-to-output arcs, so each output's arcs are scaled afterwards by
    # its derated over its plain arrival, rise and fall apart.
    set factors {}
    dict for {name times} $outputs {
        lassign $times rise fall
        set port [get_ports $name]
        if {$rise <= 0.0 || $fall <= 0.0} {
            error "$name: clock to output of $rise and $fall ns can't be scaled"
        }
        dict set factors $name [list [expr {[get_property $port ${arrival}_rise] / $rise}] \
            [expr {[get_property $port ${arrival}_fall] / $fall}]]
    }

    # TIMING MODEL
    set library ${design}_${corner}_$bound
    set unscaled $handoff/$library.unscaled.lib
    write_timing_model -library_name $library $unscaled
    set file [open $unscaled]
    set model [split [read $file] "\n"]
    close $file
    file delete $unscaled

    # INPUT CAPACITANCE
    # The top sees each input as a lumped capacitance, which on a long wire overstates the delay of the top's driver,
    # because the wire's resistance hides part of its capacitance. The early library gives each input with a hold
    # check the capacitance at which the constraints' driving cell, timed into that lumped load and then through the
    # model's hold check, gets no more hold slack than this session gives it on the extracted wire. A weaker driver
    # sees more of the wire, so its hold at the top errs on the safe side.
    set capacitances {}
    if {$bound eq "early"} {
        proc numbers {text} {
            return [regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $text]
        }

        # Linear between the two nearest points of the axis, and beyond its ends.
        proc lookup {axis values x} {
            set at 0
            while {$at < [llength $axis] - 2 && $x > [lindex $axis $at+1]} {
                incr at
            }
            lassign [lrange $axis $at $at+1] x0 x1
            lassign [lrange $values $at $at+1] y0 y1
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }

        # A driving cell's table at a load, from a sharp edge at its input as set_driving_cell times it.
        proc drive {table load} {
            lassign $table transitions loads rows
            set first [lookup $loads [lindex $rows 0] $load]
            set second [lookup $loads [lindex $rows 1] $load]
            return [lookup [lrange $transitions 0 1] [list $first $second] 0.0]
        }

        # Hold slack as the top gets it from the lumped load: the driver's delay, less the hold check at the
        # transition that it gives. The delay counts from that into no load, as set_driving_cell counts it here.
        proc lumped_slack {driver check load} {
            lassign $driver derate delay transition
            lassign $check axis row
            set added [expr {[drive $delay $load] - [drive $delay 0.0]}]
            return [expr {$derate * $added - [lookup $axis $row [drive $transition $load]]}]
        }

        # Hold checks of the model in the row of a sharp clock edge, and the inputs' capacitances.
        set templates {}
        set checks {}
        set loads {}
        set pin ""
        set type ""
        set table ""
        foreach line $model {
            if {[regexp {^\s*lu_table_template\((\w+)\)} $line -> template]} {
            } elseif {$pin eq "" && [regexp {^\s*(variable_\d) : (\w+);} $line -> variable kind]} {
                dict set templates $template $variable $kind
            } elseif {$pin eq "" && [regexp {^\s*(index_\d)\("([^"]*)"\);} $line -> index text]} {
                dict set templates $template $index [numbers $text]
            } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
                set type ""
                set related ""
            } elseif {[regexp {^\s*(rise|fall)_capacitance : ([^;]+);} $line -> edge value]} {
                dict set loads $pin $edge $value
            } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
            } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
            } elseif {[string match hold_* $type]
                      && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
                if {$type ne "hold_rising" || [dict exists $checks $pin $edge]} {
                    error "$pin: its hold check $type to $related is not the only one on a rising edge"
                }
                if {[dict get $templates $template variable_1] ne "related_pin_transition"
                    || [dict get $templates $template variable_2] ne "constrained_pin_transition"} {
                    error "$pin: template $template of its hold check is indexed otherwise"
                }
                dict set checks $pin related $related
                set table $edge
            } elseif {$table ne "" && [regexp {^\s*values\("([^"]*)"} $line -> text]} {
                dict set checks $pin $table [list [dict get $templates $template index_2] [numbers $text]]
                set table ""
            }
        }

        # The constraints' driving cell of each input, with its delay and transition tables at this corner.
        set drivers {}
        set file [open $handoff/${design}_model_drivers.sdc]
        foreach line [split [string trim [read $file]] "\n"] {
            if {![regexp {^set_driving_cell -lib_cell (\S+) -pin (\S+) (\S+)$} $line -> cell output target]} {
                error "$handoff/${design}_model_drivers.sdc: can't read '$line'"
            }
            foreach port [uplevel #0 [list subst $target]] {
                dict set drivers [get_name $port] [list $cell $output]
            }
        }
        close $file
        set file [open $liberty]
        set text [read $file]
        close $file
        set file [open $handoff/${design}_model_derates.sdc]
        if {![regexp -line {^set_timing_derate -early -cell_delay ([0-9.]+)$} [read $file] -> early]} {
            error "$handoff/${design}_model_derates.sdc has no design-wide early cell derate"
        }
        close $file
        set tables {}
        foreach cell [lsort -unique [lmap driver [dict values $drivers] {lindex $driver 0}]] {
            set start [string first "cell (\"$cell\")" $text]
            if {$start < 0} {
                error "$liberty has no cell $cell"
            }
            set end [string first "cell (\"" $text $start+1]
            set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
            foreach kind {cell transition} {
                foreach edge {rise fall} {
                    set name [expr {$kind eq "cell" ? "cell_$edge" : "${edge}_transition"}]
                    set pattern {\m%s \("(\w+)"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\(([^)]*)\);}
                    set found [regexp -all -inline [format $pattern $name] $body]
                    if {[llength $found] != 5} {
                        error "$cell: [expr {[llength $found] / 5}] $name tables, where one arc is expected"
                    }
                    lassign $found match template index_1 index_2 values
                    set pattern {lu_table_template \("%s"\) \{\s*variable_1 : "input_net_transition";}
                    if {![regexp [format $pattern $template] $text]} {
                        error "$cell: template $template is not indexed by input transition first"
                    }
                    set columns [llength [numbers $index_2]]
                    set all [numbers $values]
                    set rows {}
                    for {set at 0} {$at < [llength $all]} {incr at $columns} {
                        lappend rows [lrange $all $at [expr {$at + $columns - 1}]]
                    }
                    dict set tables $cell $edge $kind [list [numbers $index_1] [numbers $index_2] $rows]
                }
            }
        }
        unset text

        # Hold slack of each checked input with its driving cell on the extracted wire, from a sharp edge of its clock.
        set clocks {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                dict set clocks [get_full_name $source] $clock
            }
        }
        dict for {name check} $checks {
            if {![dict exists $drivers $name] || ![dict exists $clocks [dict get $check related]]} {
                error "input $name has a hold check but no driving cell or clock in the constraints"
            }
            set port [get_ports $name]
            set_input_delay 0.0 -clock [dict get $clocks [dict get $check related]] $port
            lassign [dict get $drivers $name] cell output
            set_driving_cell -lib_cell $cell -pin $output $port
        }

        set lowered 0
        set most_excess 0.0
        dict for {name check} $checks {
            set port [get_ports $name]
            set cell [lindex [dict get $drivers $name] 0]
            foreach edge {rise fall} {
                set slack [get_property $port slack_min_$edge]
                set driver [list $early [dict get $tables $cell $edge cell] [dict get $tables $cell $edge transition]]
                set total [dict get $loads $name $edge]
                set excess [expr {[lumped_slack $driver [dict get $check $edge] $total] - $slack}]
                if {$excess <= 0.0} {
                    dict set capacitances $name $edge $total
                    continue
                }
                set unloaded [lumped_slack $driver [dict get $check $edge] 0.0]
                if {$unloaded > $slack} {
                    error [format "%s %s: even unloaded, the lumped view gives %s %.3f ns of hold slack, the extracted\
                                   wire %.3f ns" $name $edge $cell $unloaded $slack]
                }
                set low 0.0
                set high $total
                for {set step 0} {$step < 40} {incr step} {
                    set middle [expr {($low + $high) / 2.0}]
                    if {[lumped_slack $driver [dict get $check $edge] $middle] > $slack} {
                        set high $middle
                    } else {
                        set low $middle
                    }
                }
                dict set capacitances $name $edge $low
                incr lowered
                if {$excess > $most_excess} {
                    set most_excess $excess
                    set most_at [format "%s %s, %.4f of %.4f pF" $name $edge $low $total]
                }
            }
        }
        puts [format "views %s early: %d of %d input edges given less capacitance, the lumped load giving up to %.3f ns\
                      more hold slack (%s)" $corner $lowered [expr {2 * [dict size $checks]}] $most_excess \
                      [expr {$lowered ? $most_at : "none"}]]
    }

    # Line by line: the pin, then the timing type of each group, then the values of its cell_rise and cell_fall tables.
    # The first line names the grade whose constraints were read. The arcs are the same at every grade, because the
    # model writer takes no clock period or bound of the functional constraints into them.
    set output [open $handoff/$library.lib w]
    puts $output "/* flow/views.tcl, $corner $bound session, functional constraints of speed grade $::env(SPEED_GRADE) */"
    set pin ""
    set type ""
    set factor ""
    set scaled {}
    foreach line $model {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            set type ""
        } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
        } elseif {[dict exists $capacitances $pin]
                  && [regexp {^(\s*)(rise_|fall_)?capacitance(_range)? [:(]} $line -> indent edge range]} {
            set value [expr {$edge eq "" ? min([dict get $capacitances $pin rise], [dict get $capacitances $pin fall])
                                        : [dict get $capacitances $pin [string trimright $edge _]]}]
            set line [expr {$range eq "" ? [format "%s%scapacitance : %.6f;" $indent $edge $value]
                                         : [format "%s%scapacitance_range (%.6f, %.6f);" $indent $edge $value $value]}]
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge] && $type in {rising_edge falling_edge}} {
            if {![dict exists $factors $pin]} {
                error "$pin has a clock-to-output arc but no arrival at this corner"
            }
            set factor [lindex [dict get $factors $pin] [expr {$edge eq "rise" ? 0 : 1}]]
            dict set scaled $pin 1
        } elseif {$factor ne "" && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
            set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {$value * $factor}]}] ,]
            set line "$head$numbers$tail"
            if {[string match {*);*} $tail]} {
                set factor ""
            }
        }
        puts $output $line
    }
    close $output
    if {[dict size $scaled] != [dict size $factors]} {
        error "[dict size $factors] outputs have an arrival, but [dict size $scaled] clock-to-output arcs were scaled"
    }
    set spread [lsort -real [concat {*}[dict values $factors]]]
    puts [format "views %s %s: %d outputs' clock-to-output scaled by %.4f to %.4f" $corner $bound [dict size $scaled] \
        [lindex $spread 0] [lindex $spread end]]
}
