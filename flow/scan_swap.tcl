# Every flip-flop becomes its scan twin in place, under the same name and on the same nets. The database refuses a
# master with more pins, so each one is made anew. The scan pins stay open until the chains are stitched after the
# first global placement.
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops"
