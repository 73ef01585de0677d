source [file dirname [file dirname [file normalize [info script]]]]/flow/scripts/open.tcl
source [file dirname [file normalize [info script]]]/top_timing.tcl

proc stop {message} {
  puts "FAIL view_slack: $message"
  exit 1
}

# SETTINGS
foreach name {CORNER MODE SDC PORT_REFERENCE OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set constraints $::env(SDC)
set port_reference_file $::env(PORT_REFERENCE)
set output $::env(OUTPUT)
if {$mode ni {func shift}} {
  stop "MODE is $mode, not func or shift"
}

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

# PORT REFERENCES
# The port budgets count from the registers that the flat run of the same
# mode and corner named, not from the mean arrival of the registers that
# this session sees, so that both analyses constrain the ports alike.
if {[catch {read_port_references $port_reference_file} message]} {
  stop $message
}

# CONSTRAINTS
# With the references given, the SDC no longer measures the tree, which is
# what set the clocks propagated; they are set here.
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
  stop "$constraints: $message"
}
set_propagated_clock [all_clocks]

# SHIFT MODE
if {$mode eq "shift"} {
  if {[catch {free_clock_gate_enables} lines]} {
    stop $lines
  }
  puts [join $lines "\n"]
}

# Reference latencies
if {[catch {port_reference_latencies $port_reference_file} lines]} {
  stop $lines
}
puts [join $lines "\n"]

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
