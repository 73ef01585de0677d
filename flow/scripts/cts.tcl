source [file dirname [info script]]/open.tcl
open_stage 3_place

set db [ord::get_db]
set block [ord::get_db_block]
set report $build_dir/reports/4_cts.txt
file delete $report

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, where M5 has 19. The tree
# is routed on M4 and above, so M5 keeps the builder from spending buffers
# and insertion delay on a resistance that the routes will not have. A level
# may give values of its own from its routed tree (clock_wire_rc).
if {[info exists clock_wire_rc]} {
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
} else {
  set_wire_rc -clock -layer M5
}

# MACRO CLOCK PINS
# The builder would put memories and partitions on a macro tree of its own.
# It clocked the memories well ahead of their flops, and at the top it
# delayed every register to about 1 ns at SS to meet the partitions. Their
# pins leave the clock nets here and are fed once the register tree exists.
set memory_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in $macros} {
    set pin [$inst findITerm clk]
    lappend memory_pins $pin [$pin getNet]
    $pin disconnect
  } elseif {$master_name in $hard_blocks} {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend partition_pins $pin $net
        $pin disconnect
      }
    }
  }
}

# TREE
set_cell_usage {LVT}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr root_only \
  -repair_clock_nets

proc add_buffer {master name input output x y} {
  set buffer [odb::dbInst_create $::block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# The nets of a clock's tree down to its registers and clock gates, but not
# through the gates.
proc tree_nets {net} {
  set found [list $net]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[tree_nets $output]
    }
  }
  return $found
}

if {[llength $hard_blocks] == 0} {
  # MEMORIES ON THE REGISTER TREE
  # Each memory gets a buffer of its own beside its clock pin, fed from the
  # net that feeds the driver of the nearest ungated register, so that it sees
  # as many stages as that register.
  set hung 0
  foreach {pin net} $memory_pins {
    lassign [$pin getAvgXY] - x y
    set best 1e30
    foreach candidate [tree_nets $net] {
      set driver [$candidate getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      foreach load [$candidate getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$master isBlock] || [regexp {^(BUF|ICG)} [$master getName]]} {
          continue
        }
        lassign [$load getAvgXY] - load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance < $best} {
          set best $distance
          set feed $candidate
          if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
            set feed [[[$driver getInst] findITerm A] getNet]
          }
        }
      }
    }
    regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _ stem
    set output [clock_net clknet_memory_$stem]
    add_buffer [$db findMaster BUFx8_ASAP7_75t_L] clkbuf_memory_$stem $feed $output $x $y
    $pin connect $output
    puts "memory clock: [[$pin getInst] getName] fed from [$feed getName]"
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
} else {
  source $flow_dir/scripts/top_cts.tcl
}

# REPAIR
# The hold margin of 10 ps covers the 4 to 6 ps that flat timing at the top
# costs inside the block, and part of the step to extracted parasitics. At
# 20 ps every scan input needed a buffer, 12,400 in all against 6,100.
set_cell_usage $timing_repair_vts
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80
set_cell_usage $repair_vts
allow_delay_cells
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
