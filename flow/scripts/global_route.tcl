source [file dirname [info script]]/open.tcl

# The port budgets take their reference pins from the built tree.
set ::clock_tree_built 1
open_stage 4_cts

# The top's own wire estimates (top_wires.tcl).
if {[llength $hard_blocks]} {
  source $flow_dir/scripts/top_wires.tcl
  estimate_lone_wires
}

set report $build_dir/reports/5_1_global_route.txt
file delete $report

# LAYERS
# M2 and M3 carry most of the demand and all the pin access, so they keep
# more spare tracks than the upper layers, which were almost empty after
# placement. Crowded lower layers make detailed routing slow.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set top_layer [lindex $signal_layers 1]
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$top_layer 0.2

# ROUTE
# tee expands its command as a list, without substitution, so the list is
# built here.
tee -quiet -file $build_dir/reports/5_1_congestion.txt \
  [list global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose]
estimate_parasitics -global_routing

# After each repair the cells are legalized and the changed nets rerouted.
# At the top, the buses along the partitions' north edges start from one
# or two rows of GCells, which only the router's congestion passes clear, and
# the incremental reroute of the repaired nets can stop on overflow there.
# The top then routes again in full. Its incremental session opens before
# the repair, so that new buffers' nets are routed with the rest.
proc reroute_after {script} {
  global hard_blocks build_dir
  if {![llength $hard_blocks]} {
    uplevel 1 $script
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    return
  }
  global_route -start_incremental
  uplevel 1 $script
  detailed_placement
  if {[catch {global_route -end_incremental} message]} {
    puts "incremental reroute stopped: $message"
    tee -quiet -append -file $build_dir/reports/5_1_congestion.txt \
      [list global_route -congestion_report_file $build_dir/reports/5_1_congestion.rpt -verbose]
  }
}

# ELECTRICAL REPAIR
# Extracted wires read up to 15% more slew than the global route's estimate
# (band_route_2: a net of about 100 loads at 300 ps here, 345 ps against the
# 320 ps limit after routing), so the repair leaves that much margin.
set_cell_usage $repair_vts
reroute_after {
  repair_design -slew_margin 20
}
estimate_parasitics -global_routing

# PARTITION HOLD MARGIN
# At FF the extracted top tree clocks the partitions up to 60 ps later,
# against the top's registers, than this stage estimates (trestle_route_2:
# the ADC inputs missed hold by 11 ps), and flat timing read paths into and
# out of a partition up to 10 ps worse than its views. For this repair only,
# paths that a partition captures take more hold uncertainty, and paths that
# it launches a lower early derate.
if {[info exists partition_hold_uncertainty]} {
  foreach name $hard_blocks {
    foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
      set_clock_uncertainty -hold $partition_hold_uncertainty [get_pins [get_full_name $cell]/clk_*]
      set_timing_derate -early $partition_early_derate -cell_delay $cell
    }
  }
}

# PORT HOLD MARGIN
# The ports named in partition_port_hold_ports reach a partition's input
# registers through no more than an input buffer. In trestle_route_6 the
# top's sign-off with the partition's timing views missed hold on them by
# 0.6 ps at FF (adc2_q[0] into u_band2), and flat timing by 8.7 ps
# (adc0_q[0] into u_band0), after this repair had seen them with the
# partition's 60 ps of hold uncertainty. For this repair only, their minimum
# input delay is lowered by partition_port_hold_margin, against the same
# reference pin that the SDC took from at_mean_arrival, and set back after.
proc port_hold_delay {delay} {
  global partition_port_hold_clock partition_port_hold_ports
  set labels [array names ::clock_arrival::chosen $partition_port_hold_clock,*]
  if {[llength $labels] != 1} {
    error "port hold margin: [llength $labels] reference pins for $partition_port_hold_clock, one expected"
  }
  set reference $::clock_arrival::chosen([lindex $labels 0])
  set ports [get_ports $partition_port_hold_ports]
  if {![llength $ports]} {
    error "port hold margin: no port matches $partition_port_hold_ports"
  }
  set_input_delay -clock $partition_port_hold_clock -reference_pin $reference -min $delay $ports
}
if {[info exists partition_port_hold_margin]} {
  port_hold_delay [expr {$partition_port_hold_sdc_min - $partition_port_hold_margin}]
}

# RING WRITE HOLD MARGIN
# At the top, the ring's write data register feeds the gated code and delay
# table registers (firmware_word, table_data), whose clock comes later at FF
# after routing than this stage estimates: in trestle_route_13 those paths
# lost up to 13 ps and missed by 2.9 ps once the route ECO had no cell left
# to swap. For this repair only, their registers take 18 ps of hold
# uncertainty on their clock pins, the SDC's 8 ps and 10 ps more, which
# replaces the clock's own. A margin of 20 ps on every path found 7,957
# endpoints to repair, against 1,412 with 10 ps.
if {[llength $hard_blocks]} {
  set ring_write_registers [get_pins {firmware_word[*]$_DFF_P_/CLK table_data[*]$_DFF_P_/CLK}]
  if {![llength $ring_write_registers]} {
    error "ring write hold margin: no firmware_word or table_data register"
  }
  set_clock_uncertainty -hold 18 $ring_write_registers
}

# TIMING REPAIR
reroute_after {
  set_cell_usage $timing_repair_vts
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization 80
  set_cell_usage $repair_vts
  allow_delay_cells
  repair_timing -hold -hold_margin 10 -max_utilization 80
}
if {[llength $hard_blocks]} {
  unset_clock_uncertainty -hold $ring_write_registers
}
if {[info exists partition_port_hold_margin]} {
  port_hold_delay $partition_port_hold_sdc_min
}
estimate_parasitics -global_routing

# Timing repair can rebuffer a long net past its slew limit (the top's
# ring_out_data[11], 380 ps). A second electrical pass runs only then, so a
# level that timing repair left clean keeps its result.
if {[sta::max_slew_violation_count] > 0} {
  puts "slew violations after timing repair: [sta::max_slew_violation_count]"
  set_cell_usage $repair_vts
  reroute_after {
    repair_design -slew_margin 20
  }
  estimate_parasitics -global_routing
}
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode, so
# there is nothing to repair. The check stays so that a new LEF with rules
# cannot pass unnoticed.
set antenna_nets [check_antennas -report_file $build_dir/reports/5_1_antennas.txt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules, and the library has no diode"
}

# BRANCH LAYERS
# The top's branch to the partitions takes one horizontal layer in both
# halves (top_branch_layers.tcl).
if {[llength $hard_blocks]} {
  source $flow_dir/scripts/top_branch_layers.tcl
  lassign [lift_branch_guides M4 M6] nets runs length
  set line [format "branch layers: %d runs of %d nets moved from M4 to M6, %.1f um" $runs $nets $length]
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

# REPORTS
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {[llength $hard_blocks]} {
  report_partition_balance $report
}
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $report
}
report_design_area

save_stage 5_1_global_route
