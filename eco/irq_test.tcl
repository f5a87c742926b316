# Release 1.2: IRQ_ENABLE[31] (IRQ_TEST) on the spare cells of the release 1.1 layout. Only connections change: the
# spare flop holds the bit, the spare mux loads it, a spare NOR and inverter OR it into irq, spare buffers repeat
# the long wires, and the read multiplexer's term for IRQ_ENABLE[31] takes it in place of the constant register
# that synthesis kept there.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

proc plain {name} {
    return [string map {\\ ""} $name]
}

# A register by its RTL name, whatever suffix synthesis gave it.
proc find_instance {prefix} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [plain [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances are named $prefix..."
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[plain [$inst getName]]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [plain [$net getName]] has no driving cell"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns_at {point} {
    return [format "(%.1f, %.1f)" [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
}

# Copies of a signal: the net itself and the outputs of buffers and inverters that it drives, two levels deep, each
# with its polarity.
proc copies {net {inverted 0} {depth 2}} {
    set found [list [list $net $inverted]]
    if {$depth == 0} {
        return $found
    }
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] || ![regexp {__(clk)?(buf|inv)_\d+$} $master -> clock kind]} {
            continue
        }
        set output [pin_net [$iterm getInst] [expr {$kind eq "inv" ? "Y" : "X"}]]
        lappend found {*}[copies $output [expr {$kind eq "inv" ? !$inverted : $inverted}] [expr {$depth - 1}]]
    }
    return $found
}

proc uses_layer {net layer} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL" && [[$via getTopLayer] getName] eq $layer} {
                return 1
            }
        } elseif {[[$shape getTechLayer] getName] eq $layer} {
            return 1
        }
    }
    return 0
}

# The ECO routes on met1 to met3, and a net that it joins is routed again whole. Of the copies of a signal whose
# wiring stays below met4, the one with a pin nearest the point is taken, so met4 keeps its shapes.
proc nearest_copy {net point} {
    set best {}
    set best_distance 0
    foreach copy [copies $net] {
        set candidate [lindex $copy 0]
        if {[uses_layer $candidate met4]} {
            continue
        }
        foreach iterm [$candidate getITerms] {
            set gap [distance $point [centre [$iterm getInst]]]
            if {![llength $best] || $gap < $best_distance} {
                set best $copy
                set best_distance $gap
            }
        }
    }
    if {![llength $best]} {
        error "every copy of [plain [$net getName]] is wired on met4"
    }
    return $best
}

# REGISTERS
# Bits 7 and 15 have no event, so their registers are constant like bits 24 to 31.
set event_bits {0 1 2 3 4 5 6 8 9 10 11 12 13 14 16 17 18 19 20 21 22 23}
set enable_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.irq_enable\[(\d+)\]\$} [plain [$inst getName]] -> bit] && $bit in $event_bits} {
        set enable_register($bit) $inst
        lappend enable_registers $inst
    }
}
if {[llength $enable_registers] != [llength $event_bits]} {
    error "found [llength $enable_registers] of the [llength $event_bits] IRQ_ENABLE event registers"
}
set constant_register [find_instance {u_registers.irq_enable[31]$}]
set irq_register [find_instance {u_registers.irq$}]
set write_data_register [find_instance {u_axi_slave.bus_write_data[31]$}]
set read_data_register [find_instance {u_registers.bus_read_data[31]$}]

# LOAD ENABLE
# Each IRQ_ENABLE bit is loaded by a cell that picks the write data or the register's own value. The product term
# that holds the own value is told by the register's output on it; the other term's select is the load enable,
# and every bit must give the same net.
array set partner {A1 A2 A2 A1 B1 B2 B2 B1}
set load_nets {}
foreach bit [lsort -integer [array names enable_register]] {
    set register $enable_register($bit)
    set own [pin_net $register Q]
    set loader [driver [pin_net $register D]]
    set master [[$loader getMaster] getName]
    if {[string match *__mux2* $master]} {
        lappend load_nets [plain [[pin_net $loader S] getName]]
        continue
    }
    if {![string match *__a22o_* $master]} {
        error "IRQ_ENABLE\[$bit\] is loaded by $master, which the ECO does not read"
    }
    set data_term {}
    foreach pin {A1 A2 B1 B2} {
        if {[[$loader findITerm $pin] getNet] eq $own} {
            set data_term [expr {[string index $pin 0] eq "A" ? "B" : "A"}]
        }
    }
    if {$data_term eq ""} {
        error "IRQ_ENABLE\[$bit\]: no term of [plain [$loader getName]] holds the register"
    }
    set first [pin_net $loader ${data_term}1]
    set second [pin_net $loader ${data_term}2]
    set data_net [pin_net [find_instance "u_axi_slave.bus_write_data\[$bit\]\$"] Q]
    set select [expr {[driver $first] eq [driver $data_net] || $first eq $data_net ? $second : $first}]
    lappend load_nets [plain [$select getName]]
}
set load_nets [lsort -unique $load_nets]
if {[llength $load_nets] != 1} {
    error "the IRQ_ENABLE bits are loaded by different nets: $load_nets"
}
set load_enable [$block findNet [lindex $load_nets 0]]
puts "eco: load enable [plain [$load_enable getName]], driven by [plain [[driver $load_enable] getName]]"

# READ TERM
# The load of the constant register whose logic reaches the read data register's D within a few cells, without
# passing a register.
proc reaches {net target depth} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst eq $target && [[$iterm getMTerm] getName] eq "D"} {
            return 1
        }
        if {$depth == 0 || [[$inst getMaster] isSequential]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                if {[reaches [$output getNet] $target [expr {$depth - 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set constant_net [pin_net $constant_register Q]
set read_terms {}
foreach iterm [$constant_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isSequential]} {
        continue
    }
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches [$output getNet] $read_data_register 6]} {
            lappend read_terms $iterm
        }
    }
}
if {[llength $read_terms] != 1} {
    error "[llength $read_terms] loads of IRQ_ENABLE\[31\] reach the read data register"
}
set read_term [lindex $read_terms 0]
puts "eco: read term [plain [[$read_term getInst] getName]]/[[$read_term getMTerm] getName]"

# SPARE GROUPS
# A spare is free while each of its inputs is still on its group's tie nets.
proc free_member {prefix function} {
    set inst [$::block findInst ${prefix}_$function]
    if {$inst eq "NULL"} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${prefix}_low [$net getName]] && ![string match ${prefix}_high [$net getName]]} {
                return ""
            }
        }
    }
    return $inst
}

proc nearest_group {point functions} {
    set best ""
    set best_distance 0
    foreach tie [$::block getInsts] {
        if {![regexp {^(spare_\d+_\d+)_tie$} [$tie getName] -> prefix]} {
            continue
        }
        set members {}
        foreach function $functions {
            set member [free_member $prefix $function]
            if {$member eq ""} {
                set members {}
                break
            }
            lappend members $member
        }
        if {![llength $members]} {
            continue
        }
        set gap [distance $point [centre $tie]]
        if {$best eq "" || $gap < $best_distance} {
            set best $prefix
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        error "no spare group has free $functions"
    }
    return $best
}

# CLOCK
# Every axi_clk leaf by the register bank had under 30 ps of clock slew to spare at tt, and a branch of 40 um to a
# spare flop there took 37 ps. So the flop goes to the free group nearest the leaf with the least slew of those
# that have a free group within 100 um, and the signals travel to it through spare buffers. The tree names its
# leaves after the root, so the axi_clk leaves are those named like the IRQ_ENABLE registers' own.
read_liberty $::env(ECO_TYPICAL_LIB)
foreach liberty $::env(MACRO_LIBS) {
    read_liberty $liberty
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START_SPEF)

proc pins_within {net point} {
    set best ""
    foreach iterm [$net getITerms] {
        set gap [distance $point [centre [$iterm getInst]]]
        if {$best eq "" || $gap < $best} {
            set best $gap
        }
    }
    return $best
}

proc free_groups {functions} {
    set groups {}
    foreach tie [$::block getInsts] {
        if {![regexp {^(spare_\d+_\d+)_tie$} [$tie getName] -> prefix]} {
            continue
        }
        set free 1
        foreach function $functions {
            if {[free_member $prefix $function] eq ""} {
                set free 0
            }
        }
        if {$free} {
            lappend groups $prefix
        }
    }
    return $groups
}

set enable_leaf [plain [[pin_net $enable_register(0) CLK] getName]]
if {![regexp {^clknet_leaf_\d+_(.+)$} $enable_leaf -> root]} {
    error "the IRQ_ENABLE registers' clock $enable_leaf is not a leaf of the tree"
}
set register_groups [free_groups {flop0 mux0 buf0}]
set leaf ""
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.+)$} [plain [$net getName]] -> net_root] || $net_root ne $root} {
        continue
    }
    set slew 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    foreach group $register_groups {
        set gap [pins_within $net [centre [$block findInst ${group}_flop0]]]
        if {$gap > 100000} {
            continue
        }
        if {$leaf eq "" || $slew < $leaf_slew || $slew == $leaf_slew && $gap < $leaf_distance} {
            set leaf $net
            set leaf_slew $slew
            set leaf_distance $gap
            set register_group $group
        }
    }
}
if {$leaf eq ""} {
    error "no axi_clk leaf has a free register group within 100 um"
}
set spare_flop [$block findInst ${register_group}_flop0]
set spare_mux [$block findInst ${register_group}_mux0]
puts "eco: register in $register_group at [microns_at [centre $spare_flop]] on [plain [$leaf getName]],\
      [format "%.1f ps of slew at tt, a pin %.1f um away" [expr {$leaf_slew * 1000}] [expr {$leaf_distance / 1000.0}]]"

# RESET
# The IRQ_ENABLE registers' reset traced back through its buffer tree, and the branch of the same tree with a pin
# nearest the spare flop.
proc reset_source {net} {
    set inversions 0
    while {1} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![regexp {__(buf|inv)_\d+$} [[$source getMaster] getName] -> kind]} {
            return [list [$net getName] [expr {$inversions % 2}]]
        }
        if {$kind eq "inv"} {
            incr inversions
        }
        set net [pin_net $source A]
    }
}

set enable_reset [reset_source [pin_net $enable_register(0) RESET_B]]
set reset ""
foreach inst [$block getInsts] {
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set gap [distance [centre $spare_flop] [centre $inst]]
    if {$reset ne "" && $gap >= $reset_distance} {
        continue
    }
    if {[reset_source [$iterm getNet]] eq $enable_reset} {
        set reset [$iterm getNet]
        set reset_distance $gap
    }
}
puts "eco: reset [plain [$reset getName]] from [plain [lindex $enable_reset 0]]"

# OR
set or_group [nearest_group [centre $irq_register] {nor0 inv0}]
set spare_nor [$block findInst ${or_group}_nor0]
set spare_inverter [$block findInst ${or_group}_inv0]
puts "eco: OR in $or_group at [microns_at [centre $spare_nor]]"

# SIGNALS
# A signal whose nearest copy ends more than 200 um from its new load is repeated by the buffer of the free group
# nearest that copy, so no driver of the block sees the long wire.
proc far_copy {net point name} {
    lassign [nearest_copy $net $point] copy inverted
    set gap [pins_within $copy $point]
    if {$gap <= 200000} {
        return [list $copy $inverted]
    }
    set nearest ""
    foreach iterm [$copy getITerms] {
        set pin_gap [distance $point [centre [$iterm getInst]]]
        if {$nearest eq "" || $pin_gap < $nearest_gap} {
            set nearest [$iterm getInst]
            set nearest_gap $pin_gap
        }
    }
    set group [nearest_group [centre $nearest] {buf0}]
    set buffer [$::block findInst ${group}_buf0]
    set repeated [odb::dbNet_create $::block $name]
    reconnect $buffer A $copy
    reconnect $buffer X $repeated
    puts "eco: [plain [$copy getName]] repeated by ${group}_buf0 at [microns_at [centre $buffer]] as $name,\
          [format "%.0f um" [expr {$gap / 1000.0}]] from its load"
    return [list $repeated $inverted]
}

# A spare's dont_touch is cleared where it is connected, and every net that gains or loses a pin is routed again.
proc reconnect {inst pin net} {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 0
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        lappend ::touched [$old getName]
    }
    $iterm connect $net
    lappend ::touched [$net getName]
}
set touched {}

# CONNECTIONS
set old_irq_next [pin_net $irq_register D]
set irq_test [odb::dbNet_create $block u_registers.irq_test]
set irq_test_next [odb::dbNet_create $block eco_irq_test_next]
set irq_any_n [odb::dbNet_create $block eco_irq_any_n]
set irq_next [odb::dbNet_create $block eco_irq_next]

# IRQ_TEST register
reconnect $spare_flop CLK $leaf
reconnect $spare_flop RESET_B $reset
reconnect $spare_flop D $irq_test_next
reconnect $spare_flop Q $irq_test

# load on a write to IRQ_ENABLE
lassign [far_copy $load_enable [centre $spare_mux] eco_load_enable_far] load_select load_inverted
lassign [far_copy [pin_net $write_data_register Q] [centre $spare_mux] eco_write_data_far] write_data write_inverted
if {$write_inverted} {
    error "the nearest copy of the write data, [plain [$write_data getName]], is inverted"
}
reconnect $spare_mux A[expr {$load_inverted ? 1 : 0}] $irq_test
reconnect $spare_mux A[expr {$load_inverted ? 0 : 1}] $write_data
reconnect $spare_mux S $load_select
reconnect $spare_mux X $irq_test_next

# irq = old OR term | IRQ_TEST
lassign [far_copy $irq_test [centre $spare_nor] eco_irq_test_far] irq_test_or
reconnect $spare_nor A $old_irq_next
reconnect $spare_nor B $irq_test_or
reconnect $spare_nor Y $irq_any_n
reconnect $spare_inverter A $irq_any_n
reconnect $spare_inverter Y $irq_next
reconnect $irq_register D $irq_next

# read back
lassign [far_copy $irq_test_or [centre [$read_term getInst]] eco_irq_test_read] irq_test_read
reconnect [$read_term getInst] [[$read_term getMTerm] getName] $irq_test_read

# WIRES
# Every net whose pins changed loses its wires and is routed again; nothing else is touched.
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: rerouted net [plain $name] ([llength [$net getITerms]] pins)"
}
puts "eco: [llength $touched] nets to route"

set handle [open $::env(ECO_NET_LIST) w]
puts $handle [join $touched \n]
close $handle
write_def $::env(ECO_EDIT_DEF)
