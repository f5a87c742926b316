proc find_macros {master_name path_pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $path_pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count instances of $master_name under $path_pattern, found [llength $found]"
    }
    return [lsort -dictionary $found]
}

# Macro tops sit 0.8 um above a multiple of 6.9 um: SRAM pins on the top edge routed there, and overflowed at others.
proc macro_bottom {top height} {
    set top [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
    return [expr {round(($top - $height) * 200) / 200.0}]
}

proc site_x {x} {
    return [expr {round($x / 0.46) * 0.46}]
}

proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
}
