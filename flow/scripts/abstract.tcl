source [file dirname [info script]]/open.tcl

set view $::env(VIEW)
set source $::env(SOURCE)

# PHYSICAL VIEW
# Every signal layer of the partition is blocked, so the top routes over it
# only on M7. A routed database fills them anyway, but one from before
# routing holds little more than the grid.
if {$view eq "lef"} {
  read_db $build_dir/$source.odb
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach name {M1 M2 M3 M4 M5 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/$design_top.lef

  # The LEF writer escapes the brackets of bus bits, so each bit would be a pin
  # of its own name, and the top could not link the partition's ports to its
  # timing view (ORD-2001). The brackets are restored as bus-bit characters.
  set handle [open $build_dir/$design_top.lef]
  set text [read $handle]
  close $handle
  set handle [open $build_dir/$design_top.lef w]
  puts -nonewline $handle [string map {"\\\[" "\[" "\\\]" "\]"} $text]
  close $handle
  exit
}

# TIMING VIEW
# One corner per session: with several loaded, every view takes the slow
# corner's clock-to-output, which hides hold misses at the top.
set corner [dict get {slow ss typical tt fast ff} $view]
foreach lib [stdcell_libs $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
foreach name $macros {
  read_liberty [macro_lib $name]
}
read_db $build_dir/$source.odb
set_wire_parasitics
set_wire_rc -clock -layer M5

# A routed database is timed with its extracted parasitics, and one with a
# tree with that tree. Clock wires are estimated as in the tree stage.
set stage [string index $source 0]
if {$source eq "6_final"} {
  read_spef $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set ::clock_tree_built 1
}

# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps on this kit), so the clocks are read without one.
set constraints [open $flow_dir/constraints/${design_top}_func.sdc]
set text [read $constraints]
close $constraints
set copy [open $build_dir/abstract_func.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^set_driving_cell .*clk_} $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $build_dir/abstract_func.sdc

# Scan arcs stay in the views, so that the top times its chains through the
# partitions and every partition scan pin is constrained there. The views'
# arcs carry no condition on scan_en, so the top's functional mode sees them
# too: the chain outputs leave on the falling edge, and both levels' SDCs
# count their budget from that edge.
unset_case_analysis [get_ports scan_en]

# A database from before the tree gets a trial tree in this session only,
# so that the view carries an insertion delay and a clock pin load like
# those of the finished block.
if {$stage < 4} {
  set_cell_usage {LVT}
  clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

write_timing_model -library_name ${design_top}_$view -cell_name $design_top $build_dir/${design_top}_$view.lib

# The model writes each bit of a bus port as a pin of its own, which the top
# cannot match to the LEF's bus bits either. The bits are gathered into buses.
exec python3 $flow_dir/scripts/liberty_buses.py $build_dir/${design_top}_$view.lib
