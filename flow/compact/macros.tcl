set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

source flow/macro_procs.tcl

# ORIENTATION
# As in the full outline: both clock pins of every macro on the diagonal away from its upper right.
set macro_orientation MX

# SHARED BUFFER
# Three bank rows of two 512x32 macros against the north-east corner, bank 0 in the south. The east channel is
# wider than the others, since the host and AXI pins run north along it past the band south of the stack.
set buffer_master sky130_sram_2kbyte_1rw1r_32x512_8
set buffer_macros [find_macros $buffer_master u_buffer* 6]
set buffer_width 683.1
set buffer_height 416.54
set side_channel 60.0
set row_channel 100.0
set east_channel $::env(BUFFER_EAST_CHANNEL)

set buffer_east [expr {$core_right - $east_channel}]
set buffer_columns [list \
    [site_x [expr {$buffer_east - 2 * $buffer_width - $side_channel}]] \
    [site_x [expr {$buffer_east - $buffer_width}]]]
set buffer_rows {}
set row_top [expr {$core_top - $side_channel}]
for {set row 0} {$row < 3} {incr row} {
    set bottom [macro_bottom $row_top $buffer_height]
    set buffer_rows [linsert $buffer_rows 0 $bottom]
    set row_top [expr {$bottom - $row_channel}]
}

set index 0
foreach name $buffer_macros {
    set x [lindex $buffer_columns [expr {$index % 2}]]
    set y [lindex $buffer_rows [expr {$index / 2}]]
    place_macro -macro_name $name -location [list $x $y] -orientation $macro_orientation -exact
    incr index
}

# TABLE MACROS
# The address table pair and the link and descriptor macro stand in the north-west, north of the MAC block and
# clear of the buffer's west face, with channels on every side. In the corner arrangement the link macro stands
# east of the first table along the north edge and the second table below the first; in the column arrangement
# all three are stacked down the west edge.
set column_master sky130_sram_1kbyte_1rw1r_32x256_8
set table_macros [find_macros $column_master u_lookup* 2]
set link_macro [find_macros $column_master u_queue_manager* 1]
set column_width 479.78
set column_height 397.5
set column_channel 60.0
set table_west [site_x [expr {$core_left + $column_channel}]]
set table_top [expr {$core_top - $side_channel}]
set next_row_top [expr {$table_top - $column_height - $column_channel}]
set column_places {}
switch -- $::env(TABLE_ARRANGEMENT) {
    corner {
        lappend column_places [lindex $table_macros 0] $table_west $table_top
        lappend column_places [lindex $table_macros 1] $table_west $next_row_top
        lappend column_places $link_macro [site_x [expr {$table_west + $column_width + $column_channel}]] $table_top
    }
    column {
        lappend column_places $link_macro $table_west $table_top
        lappend column_places [lindex $table_macros 0] $table_west $next_row_top
        lappend column_places [lindex $table_macros 1] $table_west \
            [expr {$next_row_top - $column_height - $column_channel}]
    }
    default {
        error "TABLE_ARRANGEMENT is corner or column, not $::env(TABLE_ARRANGEMENT)"
    }
}
set column_macros {}
foreach {name x top} $column_places {
    place_macro -macro_name $name -location [list $x [macro_bottom $top $column_height]] \
        -orientation $macro_orientation -exact
    lappend column_macros $name
}

foreach name [concat $buffer_macros $column_macros] {
    [$block findInst $name] setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# As in the full outline, soft blockages keep logic out of the channels between bank rows and buffer columns, whose
# west mouths stay open for the write steering and the read registers, and out of the channels between the table
# macros.
set stack_west [lindex $buffer_columns 0]
set stack_east [expr {[lindex $buffer_columns 1] + $buffer_width}]
for {set row 0} {$row < 2} {incr row} {
    set channel_bottom [expr {[lindex $buffer_rows $row] + $buffer_height}]
    set channel_top [lindex $buffer_rows [expr {$row + 1}]]
    soft_blockage [expr {$stack_west + $side_channel}] $channel_bottom $core_right $channel_top
}
set gap_west [expr {[lindex $buffer_columns 0] + $buffer_width}]
set gap_east [lindex $buffer_columns 1]
soft_blockage $gap_west [lindex $buffer_rows 0] $gap_east [expr {[lindex $buffer_rows 2] + $buffer_height}]
soft_blockage [expr {$stack_west + $side_channel}] [expr {[lindex $buffer_rows 2] + $buffer_height}] $stack_east $core_top

set column_boxes {}
foreach name $column_macros {
    set box [[$block findInst $name] getBBox]
    lappend column_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach first $column_boxes {
    foreach second $column_boxes {
        lassign $first x1 y1 x2 y2
        lassign $second u1 v1 u2 v2
        if {$x1 == $u1 && $y2 < $v1} {
            soft_blockage $x1 $y2 $x2 $v1
        } elseif {$y2 == $v2 && $x2 < $u1} {
            soft_blockage $x2 $y1 $u1 $y2
        }
    }
}
set tables_south [tcl::mathfunc::min {*}[lmap box $column_boxes {lindex $box 1}]]
