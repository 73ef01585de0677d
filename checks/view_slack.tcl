source [file dirname [file dirname [file normalize [info script]]]]/flow/scripts/open.tcl

set corner $::env(CORNER)
set constraints $::env(SDC)
set output $::env(OUTPUT)

# DESIGN
# The top with the partitions' timing views, one corner a session as in
# sign-off, and the extracted parasitics.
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
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $constraints

# BOUNDARY SLACKS
# The worst setup and hold slack through each partition pin, in the form
# that flat_timing.tcl writes for the flat analysis.
set handle [open $output w]
set instances {}
foreach name $hard_blocks {
  lappend instances {*}[get_cells -filter "ref_name == $name" *]
}
foreach inst $instances {
  foreach pin [get_pins -of_objects $inst] {
    if {[string match clk_* [get_property $pin lib_pin_name]]} {
      continue
    }
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $pin $property]
      lappend values [expr {[string is double -strict $value] ? $value : 1e30}]
    }
    puts $handle [list [get_full_name $pin] [get_property $pin direction] {*}$values 1]
  }
}
close $handle
