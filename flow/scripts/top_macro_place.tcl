# PARTITIONS
# West to east along the south edge, all R0, so that each one's ADC pins lie
# straight above its own ADC bus.
set partitions [macros_of band]
set partition_width [[[lindex $partitions 0] getMaster] getWidth]
set partition_height [[[lindex $partitions 0] getMaster] getHeight]
set gap [expr {round($partition_gap * $dbu)}]
set x [expr {[$core xMin] + round($edge_margin * $dbu)}]
set y [expr {[$core yMin] + round($edge_margin * $dbu)}]
foreach inst $partitions {
  set x [partition_grid $x]
  set y [partition_grid $y]
  place_macro $inst $x $y R0
  set x [expr {$x + $partition_width + $gap}]
}

# CODE MEMORY
# Eight banks in the north strip, centred over the boundary between u_band1
# and u_band2. The banks stand in pairs with their pin edges facing a common
# channel, and the space below them is left to the arbiter and funnel shift.
set banks [macros_of fakeram_256x128]
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]
set channel [expr {round($macro_channel * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set pair_width [expr {2 * $bank_width + $channel}]
set memory_width [expr {4 * $pair_width + 3 * 2 * $halo}]
set boundary [expr {[lindex [[lindex $partitions 2] getLocation] 0] - $gap / 2}]
set x [expr {$boundary - $memory_width / 2}]
set top [expr {[$core yMax] - $bank_height}]
set code_memory_west $x
foreach {west east} $banks {
  place_macro $west $x $top MY
  place_macro $east [expr {$x + $bank_width + $channel}] $top R0
  set x [expr {$x + $pair_width + 2 * $halo}]
}

# DUMP BUFFER
# West of the code memory, under the AXI4-Stream pins, as one facing pair.
set buffers [macros_of fakeram7_256x256]
set buffer_width [[[lindex $buffers 0] getMaster] getWidth]
set buffer_height [[[lindex $buffers 0] getMaster] getHeight]
set x [expr {$code_memory_west - $channel - 2 * $buffer_width - $channel}]
set top [expr {[$core yMax] - $buffer_height}]
lassign $buffers west east
place_macro $west $x $top MY
place_macro $east [expr {$x + $buffer_width + $channel}] $top R0
