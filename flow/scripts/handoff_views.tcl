source [file dirname [info script]]/open.tcl
set_thread_count $::env(THREADS)

set view $::env(VIEW)
set out_dir $::env(OUT_DIR)
set work_dir $::env(WORK_DIR)
file mkdir $out_dir $work_dir

# The top reads the partition's views of its own revision from the handoff,
# not those beside the partition's build folder.
proc hard_block_view {name kind {corner ""}} {
  set directory $::env(PARTITION_DIR)
  if {$kind eq "lef"} {
    return $directory/$name.lef
  }
  return $directory/${name}_[string toupper $corner].lib
}

# PHYSICAL VIEW
# Every layer up to the level's top signal layer is blocked over the die,
# as for the abstract that the top is built with (abstract.tcl).
if {$view eq "lef"} {
  read_db $build_dir/6_final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set top_number [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
  foreach layer [$tech getLayers] {
    set number [$layer getRoutingLevel]
    if {$number >= 1 && $number <= $top_number} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $work_dir/$design_top.lef

  # Bus bits are written with escaped brackets (ORD-2001), so they are
  # restored as bus-bit characters.
  set handle [open $work_dir/$design_top.lef]
  set text [read $handle]
  close $handle
  set text [string map {"\\\[" "\[" "\\\]" "\]"} $text]

  # The writer blocks each occupied layer over the whole die. At the top the
  # keep-out corner, which holds no shape on any layer, is opened again, so
  # that the chip can place the sample-clock PLL there.
  if {$design_top ne "band"} {
    set dbu [$block getDbUnitsPerMicron]
    set width [expr {double([$die dx]) / $dbu}]
    set height [expr {double([$die dy]) / $dbu}]
    set keep_out [expr {round($keep_out_share * [$die dx]) / double($dbu)}]
    set whole [format "RECT  0 0 %g %g ;" $width $height]
    set open [format "RECT  0 0 %g %g ;\n     RECT  0 %g %g %g ;" $width [expr {$height - $keep_out}] \
      [expr {$height - $keep_out}] [expr {$width - $keep_out}] $height]
    if {[string first $whole $text] < 0} {
      error "handoff: no whole-die obstruction ($whole) in the top's LEF"
    }
    set text [string map [list $whole $open] $text]
  }

  set handle [open $out_dir/$design_top.lef w]
  puts -nonewline $handle $text
  close $handle
  exit
}

# NETLIST WITH PHYSICAL-ONLY CELLS
# Fill and taps stay in. The database holds the renamed bus ports, which a
# fresh session writes as buses (final_netlist.tcl).
if {$view eq "physical"} {
  read_db $build_dir/6_final.odb
  write_verilog $out_dir/${design_top}_physical.v
  exit
}

# CONSTRAINTS
# The mode's SDC is read on the routed layout at all three corners and
# written out resolved. The port budgets then name the register clock pin
# nearest the mean arrival at every corner, and no longer need the sign-off
# helper that the source SDC sources.
if {$view in {func shift}} {
  define_corners ss tt ff
  foreach corner {ss tt ff} {
    foreach lib [stdcell_libs $corner {LVT RVT SLVT}] {
      read_liberty -corner $corner $lib
    }
    foreach name $macros {
      read_liberty -corner $corner [macro_lib $name]
    }
    foreach name $hard_blocks {
      read_liberty -corner $corner [hard_block_view $name lib $corner]
    }
  }
  read_db $build_dir/6_final.odb
  set_wire_parasitics
  read_spef $build_dir/6_final.spef
  set ::clock_tree_built 1
  read_mode $view
  write_sdc -no_timestamp $out_dir/${design_top}_$view.sdc
  exit
}

# TIMING VIEW
# One corner per session, since with several loaded every view takes the
# slow corner's clock-to-output (abstract.tcl).
set corner [string tolower $view]
if {$corner ni {ss tt ff}} {
  error "unknown view $view"
}
foreach lib [stdcell_libs $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
foreach name $macros {
  read_liberty [macro_lib $name]
}
foreach name $hard_blocks {
  read_liberty [hard_block_view $name lib $corner]
}
read_db $build_dir/6_final.odb
set_wire_parasitics
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# The clocks are read without their driving cell, which write_timing_model
# would count into every arc (abstract.tcl).
set constraints [open $flow_dir/constraints/${design_top}_func.sdc]
set text [read $constraints]
close $constraints
set copy [open $work_dir/${design_top}_func_$view.sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^set_driving_cell .*clk_} $line]} {
    puts $copy $line
  }
}
close $copy
read_sdc $work_dir/${design_top}_func_$view.sdc

# Scan arcs stay in the view, as in the partition's abstract.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ${design_top}_$view -cell_name $design_top $out_dir/${design_top}_$view.lib
exec python3 $flow_dir/scripts/liberty_buses.py $out_dir/${design_top}_$view.lib
