set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

source flow/macro_procs.tcl

# ORIENTATION
# Port 0's clock pin is at a macro's lower left and port 1's at its upper right. Mirrored about the x axis, both
# clock pins sit on the diagonal that runs from the upper left to the lower right, so no clock pin lies at the corner
# farthest from the clock entry at the southwest corner of the block.
set macro_orientation MX

# SHARED BUFFER
# Three bank rows of two 512x32 macros in the east, bank 0 in the south. Channels are 60 um at the sides and the top
# and 100 um between rows and below the stack, where the write and read buses run in from the west.
set buffer_master sky130_sram_2kbyte_1rw1r_32x512_8
set buffer_macros [find_macros $buffer_master u_buffer* 6]
set buffer_width 683.1
set buffer_height 416.54
set side_channel 60.0
set row_channel 100.0

set buffer_east [expr {$core_right - $side_channel}]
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

# CENTRE COLUMN
# The address table pair and, north of it, the link and descriptor macro, stacked 700 um from the west edge beside
# the lookup and the queue manager, with 60-um channels. The stack stands against the north edge, level with the
# buffer's top row, so that the buses between the MACs in the southwest and the core logic cross below it: centred
# in height, it left 2,600 tracks for 3,600 nets across the column.
set column_master sky130_sram_1kbyte_1rw1r_32x256_8
set column_macros [concat [find_macros $column_master u_lookup* 2] [find_macros $column_master u_queue_manager* 1]]
set column_width 479.78
set column_height 397.5
set column_channel 60.0
set column_x [site_x [expr {$core_left + 700.0 + $column_channel}]]
set column_span [expr {3 * $column_height + 2 * $column_channel}]
set column_bottom [expr {$core_top - $side_channel - $column_span}]
set index 0
foreach name $column_macros {
    set top [expr {$column_bottom + ($index + 1) * $column_height + $index * $column_channel}]
    place_macro -macro_name $name -location [list $column_x [macro_bottom $top $column_height]] -orientation $macro_orientation -exact
    incr index
}

foreach name [concat $buffer_macros $column_macros] {
    [$block findInst $name] setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# Soft blockages keep logic out of the channels between bank rows and between the two buffer columns, which carry
# the buffer's buses; the west mouths stay open for the write steering and the read registers.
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
soft_blockage $stack_east [lindex $buffer_rows 0] $core_right $core_top
soft_blockage [expr {$stack_west + $side_channel}] [expr {[lindex $buffer_rows 2] + $buffer_height}] $stack_east $core_top

# The channels between the centre column's macros carry the table and link buses to the lookup and the queue
# manager, so they are kept free of logic too.
set column_spans {}
foreach name $column_macros {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lappend column_spans [list [microns [$box yMin]] [microns [$box yMax]]]
}
set column_spans [lsort -real -index 0 $column_spans]
for {set index 0} {$index < [llength $column_spans] - 1} {incr index} {
    soft_blockage $column_x [lindex $column_spans $index 1] [expr {$column_x + $column_width}] \
        [lindex $column_spans [expr {$index + 1}] 0]
}
