set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# SCAN REGISTERS
# A register whose data comes straight from a port or from a register of another domain is the first stage of a
# synchronizer; a chain may pass through it but never ends on it.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
        set domain($inst) [clock_domain $inst]
        set location($inst) [$inst getLocation]
    }
}
foreach flop $flops {
    set first_stage($flop) [synchronizer_first_stage $flop]
}

# CHAINS BY LOCATION
# The registers are cut into vertical bands of equal count and each band into chains of equal count, so every chain
# covers one compact region of the block.
set columns 4
set rows [expr {$chain_count / $columns}]
set by_x [lsort -integer -command {apply {{a b} {expr {[lindex $::location($a) 0] - [lindex $::location($b) 0]}}}} $flops]
set chains {}
set total [llength $by_x]
for {set column 0} {$column < $columns} {incr column} {
    set band [lrange $by_x [expr {$column * $total / $columns}] [expr {($column + 1) * $total / $columns - 1}]]
    set band [lsort -integer -command {apply {{a b} {expr {[lindex $::location($a) 1] - [lindex $::location($b) 1]}}}} $band]
    set count [llength $band]
    for {set row 0} {$row < $rows} {incr row} {
        lappend chains [lrange $band [expr {$row * $count / $rows}] [expr {($row + 1) * $count / $rows - 1}]]
    }
}

# LINKS BETWEEN CLOCKS
# A chain steps only between clocks that functional paths already join, so the crossings of the constraints cover its
# lockup paths too: rmii_ref and core_clk, core_clk and axi_clk, core_clk and aon_clk, axi_clk and aon_clk. A chain
# that holds rmii_ref registers beside axi_clk or aon_clk ones but no core_clk register trades one of the latter for
# the nearest core_clk register of another chain, so lengths stay equal.
set clock_steps {rmii_ref-core_clk core_clk-rmii_ref core_clk-axi_clk axi_clk-core_clk core_clk-aon_clk aon_clk-core_clk
                 axi_clk-aon_clk aon_clk-axi_clk}

proc clocks_of {chain} {
    return [lsort -unique [lmap flop $chain {lindex $::domain($flop) 0}]]
}

proc distance {a b} {
    lassign $::location($a) ax ay
    lassign $::location($b) bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set clocks [clocks_of $chain]
    if {"rmii_ref" ni $clocks || "core_clk" in $clocks || ("axi_clk" ni $clocks && "aon_clk" ni $clocks)} {
        continue
    }
    set given [lindex [lmap flop $chain {expr {[lindex $domain($flop) 0] in {axi_clk aon_clk} ? $flop : [continue]}}] 0]
    set best ""
    for {set other 0} {$other < $chain_count} {incr other} {
        foreach flop [lindex $chains $other] {
            if {[lindex $domain($flop) 0] eq "core_clk" && ($best eq "" || [distance $flop $given] < [distance $best $given])} {
                set best $flop
                set best_chain $other
            }
        }
    }
    if {$best eq ""} {
        error "chain $index needs a core_clk register between rmii_ref and the other clocks, and there is none"
    }
    lset chains $index [lreplace $chain [lsearch -exact $chain $given] [lsearch -exact $chain $given] $best]
    set other_chain [lindex $chains $best_chain]
    lset chains $best_chain [lreplace $other_chain [lsearch -exact $other_chain $best] [lsearch -exact $other_chain $best] $given]
}

# A chain whose registers of one clock are all first stages of synchronizers could end that clock's part on none
# other; it trades one of them for the nearest register of the same clock, not a first stage, of another chain.
for {set index 0} {$index < $chain_count} {incr index} {
    foreach clock [clocks_of [lindex $chains $index]] {
        set chain [lindex $chains $index]
        set own [lmap flop $chain {expr {[lindex $domain($flop) 0] eq $clock ? $flop : [continue]}}]
        if {[llength [lmap flop $own {expr {$first_stage($flop) ? [continue] : $flop}}]]} {
            continue
        }
        set given [lindex $own 0]
        set best ""
        for {set other 0} {$other < $chain_count} {incr other} {
            if {$other == $index} {
                continue
            }
            foreach flop [lindex $chains $other] {
                if {[lindex $domain($flop) 0] eq $clock && !$first_stage($flop)
                    && ($best eq "" || [distance $flop $given] < [distance $best $given])} {
                    set best $flop
                    set best_chain $other
                }
            }
        }
        if {$best eq ""} {
            error "chain $index: every $clock register is a synchronizer's first stage, and no other chain has another"
        }
        lset chains $index [lreplace $chain [lsearch -exact $chain $given] [lsearch -exact $chain $given] $best]
        set other_chain [lindex $chains $best_chain]
        lset chains $best_chain [lreplace $other_chain [lsearch -exact $other_chain $best] [lsearch -exact $other_chain $best] $given]
    }
}

# ORDER IN A CHAIN
# Registers of one clock stay together, falling-edge ones first, so a chain changes clock at most three times and
# always leaves a clock from a rising-edge register. Inside a clock the chain snakes through rows of 40 um. The clocks
# follow the first order of rmii_ref, core_clk, axi_clk, aon_clk and its permutations whose steps are all allowed and
# whose last clock has a register other than a synchronizer's first stage; such a register ends the chain.
proc snake_key {flop} {
    lassign $::location($flop) x y
    set row [expr {int($y / [dbu 40.0])}]
    return [expr {$row * 100000000 + ($row % 2 ? -$x : $x)}]
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set found {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend found [concat [list $item] $rest]
        }
    }
    return $found
}

set ordered_chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set present {}
    foreach clock {rmii_ref core_clk axi_clk aon_clk} {
        set group {}
        foreach edge {fall rise} {
            set part {}
            foreach flop $chain {
                if {$domain($flop) eq [list $clock $edge]} {
                    lappend part [list [snake_key $flop] $flop]
                }
            }
            lappend group {*}[lmap pair [lsort -integer -index 0 $part] {lindex $pair 1}]
        }
        if {[llength $group]} {
            set group_of($clock) $group
            lappend present $clock
        }
    }
    set chosen ""
    foreach order [permutations $present] {
        set allowed 1
        foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
            if {"$from-$to" ni $clock_steps} {
                set allowed 0
            }
        }
        set ends [lmap flop $group_of([lindex $order end]) {expr {$first_stage($flop) ? [continue] : $flop}}]
        if {$allowed && [llength $ends]} {
            set chosen $order
            break
        }
    }
    if {$chosen eq ""} {
        error "chain $index: no order of its clocks [join $present {, }] is allowed"
    }
    # Every clock's group ends on a register other than a synchronizer's first stage: at the chain's end, and where a
    # lockup latch follows, whose input would be a second load on that stage.
    foreach clock $chosen {
        set ends [lmap flop $group_of($clock) {expr {$first_stage($flop) ? [continue] : $flop}}]
        if {![llength $ends]} {
            error "chain $index: every $clock register is a synchronizer's first stage"
        }
        set last [lindex $ends end]
        set group_of($clock) [concat [lsearch -all -inline -not -exact $group_of($clock) $last] [list $last]]
    }
    lappend ordered_chains [concat {*}[lmap clock $chosen {set group_of($clock)}]]
    array unset group_of
}

# STITCHING
# Each register's Q feeds the next one's SCD. Where the clock changes, a latch that is open while the source clock is
# low holds the bit over the source's next rising edge, since the four domain trees differ in depth by up to 2 ns.
set scan_enable [[$block findBTerm scan_en] getNet]
set lockup_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]
set lockups 0
set report [open $build/reports/scan_chains.txt w]

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $ordered_chains $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous_domain ""
    set changes 0
    foreach flop $members {
        if {[$flop findITerm SCE] ne "NULL"} {
            [$flop findITerm SCE] connect $scan_enable
        }
        if {$previous_domain ne "" && [lindex $domain($flop) 0] ne [lindex $previous_domain 0]} {
            lassign $previous_domain clock edge
            if {$edge ne "rise"} {
                error "chain $chain changes clock after a falling-edge register of $clock, which needs an open-high latch"
            }
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$changes"]
            $latch setLocation {*}$location($source_flop)
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$source_flop findITerm CLK] getNet]
            set previous [output_net $latch Q]
            incr changes
            incr lockups
        }
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop Q]
        set previous_domain $domain($flop)
        set source_flop $flop
    }

    # The RTL ties scan_out low through a buffer; the buffer now takes the chain's last Q.
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set out_driver [driver_of $out_net]
    if {$out_driver eq "NULL" || [$out_driver getInst] eq "NULL" || [[$out_driver getInst] findITerm A] eq "NULL"} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    set tie_net [[[$out_driver getInst] findITerm A] getNet]
    [[$out_driver getInst] findITerm A] connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
        if {[llength [lmap iterm [$tie getITerms] {expr {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] ? $iterm : [continue]}}]] == 0} {
            odb::dbInst_destroy $tie
        }
    }
    puts $report [format "chain %2d  registers %5d  clock changes %d  first %s  last %s" $chain [llength $members] $changes \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
puts "scan chains: $chain_count chains, [llength $flops] registers, $lockups lockup latches"
