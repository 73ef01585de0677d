source [file dirname [info script]]/open.tcl
source $flow_dir/scripts/top_wires.tcl
source /opt/signoff/sdc.tcl

# CLOCK CALIBRATION
# The routed top's clock arrivals with extracted wires, against the tree
# stage's estimates for candidate wire values: the register tree's
# set_wire_rc -clock (clock_wire_rc) and the lone wires of the branch to the
# partitions (lone_wire_rc).
set report $::env(REPORT)
set ::clock_tree_built 1
read_libraries
read_db $build_dir/5_2_detail_route.odb
set block [ord::get_db_block]
set_wire_parasitics
read_mode func

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $hard_blocks} {
    lappend partition_pins [$inst findITerm clk_core]
  }
}

proc arrivals {label} {
  set lines {}
  foreach corner {ss ff} {
    set sum 0.0
    foreach pin $::partition_pins {
      set sum [expr {$sum + [pin_arrival $pin $corner]}]
    }
    lappend lines [format "%-34s %s: clk_core registers %6.1f, partition pins %6.1f, clk_ring registers %6.1f" $label $corner \
      [mean_clock_arrival clk_core $corner] [expr {$sum / [llength $::partition_pins]}] [mean_clock_arrival clk_ring $corner]]
  }
  return $lines
}

set lines {}
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_2_detail_route.spef
}
lappend lines {*}[arrivals extracted]

set candidates {{0.0193 0.172} {0.020 0.12} {0.0125 0.12} {0.015 0.10}}
set lone_candidates {{20.0 0.12e-15} {25.0 0.15e-15} {30.0 0.15e-15}}
foreach rc $candidates {
  set_wire_rc -clock -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
  foreach lone $lone_candidates {
    set lone_wire_rc $lone
    estimate_parasitics -placement
    annotate_lone_clock_wires
    lappend lines {*}[arrivals "tree $rc, lone $lone"]
  }
}
set handle [open $report w]
puts $handle [join $lines "\n"]
close $handle
