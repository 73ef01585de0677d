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
# Over the dump buffer and the record FIFO beside it.
lassign [span_of fakeram7_256x256] west east
set_io_pin_constraint -pin_names {axis_*} -region top:$west-$east

# RING, CLOCKS, RESETS AND SCAN
# The ring and the scan chains enter at the west end, where u_band0 takes them
# after the top's own node and segments, and leave west of the keep-out, near
# u_band3. The sample clock enters beside the keep-out, where the PLL will sit.
set_io_pin_constraint -pin_names {ring_in_*} -region top:10-60
set_io_pin_constraint -pin_names {clk_nav clk_ring rst_* scan_en scan_in*} -region top:60-[expr {$west - 5}]
set_io_pin_constraint -pin_names {scan_out*} -region top:[expr {$width - $keep_out - 130}]-[expr {$width - $keep_out - 72}]
set_io_pin_constraint -pin_names {ring_out_*} -region top:[expr {$width - $keep_out - 70}]-[expr {$width - $keep_out - 10}]
set_io_pin_constraint -pin_names {clk_core} -region top:[expr {$width - $keep_out - 8}]-[expr {$width - $keep_out - 2}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks \
  -exclude top:[expr {$width - $keep_out}]-$width -exclude right:[expr {$height - $keep_out}]-$height
