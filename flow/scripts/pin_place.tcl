source [file dirname [info script]]/open.tcl
open_stage 2_2_macros 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

if {$design_top eq "band"} {
  set middle [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
  set center [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

  # TOP LINK
  # Between the two state memories, over the sequencer.
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend memories [$inst getBBox]
    }
  }
  set west_end [microns [tcl::mathfunc::min {*}[lmap box $memories {$box xMax}]]]
  set east_end [microns [tcl::mathfunc::max {*}[lmap box $memories {$box xMin}]]]
  set_io_pin_constraint -pin_names {clk_* rst_* band_id* code_* dump_* scan_*} -region top:[expr {$west_end + 2}]-[expr {$east_end - 2}]

  # ADC
  # South centre, beside the mixer.
  set_io_pin_constraint -pin_names {adc_*} -region bottom:[expr {$center - 10}]-[expr {$center + 10}]

  # RING
  # Mid-height, so that the ring passes west to east through the row of partitions.
  set_io_pin_constraint -pin_names {ring_in_*} -region left:[expr {$middle - 10}]-[expr {$middle + 10}]
  set_io_pin_constraint -pin_names {ring_out_*} -region right:[expr {$middle - 10}]-[expr {$middle + 10}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
} else {
  source $flow_dir/scripts/top_pin_place.tcl
}

save_stage 2_3_pins
