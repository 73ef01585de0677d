source [file dirname [info script]]/open.tcl
source $flow_dir/scripts/top_wires.tcl
source /opt/signoff/sdc.tcl

# WIRE CALIBRATION
# The top's own clock nets (the branch to the partitions and the balance
# chains) are routed alone on the tree stage's database and extracted with
# the kit's rules. The partition pins' arrival at SS with those wires is
# compared with the lone-wire annotation for each candidate of lone_wire_rc,
# and with the platform's estimates. The other nets are taken out, which the
# top's nearly empty upper layers allow.
set report $::env(REPORT)
set work [file dirname $report]
read_libraries
read_db $build_dir/$::env(SOURCE).odb
set block [ord::get_db_block]

set keep {}
foreach net [lone_clock_nets] {
  dict set keep [$net getName] 1
}
foreach name {clk_core clk_ring} {
  dict set keep $name 1
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch false
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $keep [$net getName]]} {
    continue
  }
  $net setDoNotTouch false
  odb::dbNet_destroy $net
}
foreach name {clk_core clk_ring} {
  create_clock -name $name -period 1111 [get_ports $name]
}
set_propagated_clock [all_clocks]
set_wire_parasitics
set_wire_rc -clock -layer M5

# PARTITION PINS
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $hard_blocks} {
    foreach name {clk_core clk_ring} {
      lappend pins [$inst findITerm $name]
    }
  }
}
proc arrivals {} {
  set values {}
  foreach pin $::pins {
    lappend values [pin_arrival $pin ss]
  }
  return $values
}

set lines {}
set header "pins at SS, ps:"
foreach pin $pins {
  append header " [pin_name $pin]"
}
lappend lines $header

# ESTIMATES
estimate_parasitics -placement
set placement [arrivals]
set candidates {{16.65 0.081e-15} {20.0 0.10e-15} {20.0 0.12e-15} {22.0 0.12e-15}}
set annotated {}
foreach rc $candidates {
  set lone_wire_rc $rc
  estimate_parasitics -placement
  annotate_lone_clock_wires
  lappend annotated $rc [arrivals]
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route
estimate_parasitics -global_routing
set routed [arrivals]

# EXTRACTION
set_thread_count 4
detailed_route -verbose 0
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $work/wire_calibration.spef
tee -quiet -variable messages [list read_spef -corner ss $work/wire_calibration.spef]
if {[regexp {STA-1652} $messages]} {
  error "the SPEF names nodes that the netlist lacks: a net shares its name with a cell"
}
set extracted [arrivals]

proc row {label values} {
  set line [format "%-36s" $label]
  set error 0.0
  foreach value $values reference $::extracted {
    append line [format " %6.1f" $value]
    set error [expr {$error + abs($value - $reference)}]
  }
  return [format "%s   mean error %.1f" $line [expr {$error / [llength $values]}]]
}
lappend lines [row extracted $extracted]
lappend lines [row "placement estimate" $placement]
lappend lines [row "global route estimate" $routed]
foreach {rc values} $annotated {
  lappend lines [row [format "lone wires %.1f ohm/um %.3f fF/um" [lindex $rc 0] [expr {[lindex $rc 1] * 1e15}]] $values]
}
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
