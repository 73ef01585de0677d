source [file dirname [info script]]/open.tcl
open_stage 3_place

set block [ord::get_db_block]
set report $build_dir/reports/4_cts.txt
file delete $report

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, where M5 has 19. The tree
# is routed on M4 and above, so M5 keeps the builder from spending buffers
# and insertion delay on a resistance that the routes will not have.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The builder would put the memories on a macro tree of its own, balanced
# only coarsely against the flops. Their pins leave the clock net here and
# join the register tree once it is built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend memory_pins $pin [$pin getNet]
  $pin disconnect
}

# TREE
# The partitions at the top stay on the net. The builder balances them by
# the insertion delay that their Liberty views carry.
set_cell_usage {LVT}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr root_only \
  -repair_clock_nets

# MEMORIES ON THE REGISTER TREE
# Each memory gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer, so that it sees as many stages as the
# flops of that leaf. The search stays in the ungated part of the tree.
proc tree_nets {net} {
  set found [list $net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[tree_nets $output]
    }
  }
  return $found
}

proc leaf_buffers {nets} {
  set leaves {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]]} {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
  return $leaves
}

set hung 0
foreach {pin net} $memory_pins {
  set leaves [leaf_buffers [tree_nets $net]]
  lassign [$pin getAvgXY] - x y
  set nearest ""
  set best 1e30
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set name [[$pin getInst] getName]
  regsub -all {[^A-Za-z0-9_]} $name _ stem
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_memory_$stem]
  set memory_net [odb::dbNet_create $block clknet_memory_$stem]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $memory_net
  $pin connect $memory_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  puts "memory clock: $name on [[[$nearest findITerm A] getNet] getName], beside leaf [$nearest getName]"
  incr hung
}
global_connect
detailed_placement
estimate_parasitics -placement

# TIMING AFTER THE TREE
# The port budgets take their reference pins from the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The hold margin of 10 ps covers the 4 to 6 ps that flat timing at the top
# costs inside the block, and part of the step to extracted parasitics. At
# 20 ps every scan input needed a buffer, 12,400 in all against 6,100.
set_cell_usage $timing_repair_vts
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80
set_cell_usage $repair_vts
repair_timing -hold -hold_margin 10 -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $report
}
report_clock_skew -setup -scenes ss -digits 1 >> $report
report_clock_skew -hold -scenes ff -digits 1 >> $report
set summary [open $report a]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach corner {ss ff} {
    puts $summary [format "mean insertion delay %s %s: %.1f ps" $name $corner [mean_clock_arrival $name $corner]]
  }
}
puts $summary "memory clock pins hung on the register tree: $hung"
close $summary
report_design_area

save_stage 4_cts
