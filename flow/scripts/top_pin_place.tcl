set width [microns [$die xMax]]
set height [microns [$die yMax]]
set keep_out [expr {$keep_out_share * $width}]

proc span_of {pattern} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  set west [microns [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]]
  set east [microns [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]]
  return [list $west $east]
}

# ADC
# Each band's bus on the south edge, straight below that partition's own ADC pins.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "band"} {
    continue
  }
  regexp {u_band([0-9])} [$inst getName] -> number
  set center [microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  set_io_pin_constraint -pin_names "adc${number}_*" -region bottom:[expr {$center - 10}]-[expr {$center + 10}]
}

# AXI4-STREAM
# Over the record FIFO, in the rows just west of the dump buffer. Over the
# buffer itself there are no rows, so the 67 port buffers and the sender's
# registers were packed into the few rows beside its east bank, where hold
# repair later found no room (DPL-0036).
lassign [span_of fakeram7_256x256] west east
set axis_west [expr {$west - 70}]
set_io_pin_constraint -pin_names {axis_*} -region top:$axis_west-[expr {$west - 3}]

# RING, CLOCKS, RESETS AND SCAN
# The ring and the scan chains enter at the west end, where u_band0 takes them
# after the top's own node and segments, and leave west of the keep-out, near
# u_band3. The sample clock enters beside the keep-out, where the PLL will sit.
set_io_pin_constraint -pin_names {ring_in_*} -region top:10-35
set_io_pin_constraint -pin_names {clk_nav clk_ring rst_* scan_en scan_in*} -region top:38-[expr {$axis_west - 3}]
set_io_pin_constraint -pin_names {scan_out*} -region top:[expr {$width - $keep_out - 130}]-[expr {$width - $keep_out - 72}]
set_io_pin_constraint -pin_names {ring_out_*} -region top:[expr {$width - $keep_out - 70}]-[expr {$width - $keep_out - 10}]
set_io_pin_constraint -pin_names {clk_core} -region top:[expr {$width - $keep_out - 8}]-[expr {$width - $keep_out - 2}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
  -exclude top:[expr {$width - $keep_out}]-$width -exclude right:[expr {$height - $keep_out}]-$height
