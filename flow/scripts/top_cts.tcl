# The top's branch and balance chains are estimated as lone wires.
source [file dirname [info script]]/top_wires.tcl
estimate_lone_wires

# REGISTERS ON BRANCH NETS
# The builder can leave a register on a net that also feeds tree buffers, one
# stage ahead of its neighbours and at the end of a long branch wire (in
# trestle_route_2, u_dump_buffer.read_pointer[7] saw 100 ps of clock slew at
# TT, against 60). Each such register gets a buffer of its own beside it.
set sink_master [$db findMaster BUFx4_ASAP7_75t_L]
set sink_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set feeds_tree 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      # The builder's dummy loads (clkload*) drive nothing.
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        set feeds_tree 1
      }
    } elseif {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      lappend registers $iterm
    }
  }
  if {!$feeds_tree} {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] - x y
    set output [clock_net clknet_sink_$sink_buffers]
    $iterm disconnect
    $iterm connect $output
    add_buffer $sink_master clkbuf_sink_$sink_buffers $net $output $x $y
    puts "register on a branch net: [[$iterm getInst] getName] on [$net getName]"
    incr sink_buffers
  }
}
puts "registers given a buffer of their own: $sink_buffers"

# PARTITION CLOCK TREES
# Each clock reaches its partition pins through a tree of its own, built
# here from the clock port: one trunk down to the middle of the partition
# row, then a branch to the middle of each half, then one to each pin, with
# a BUFx12 at every node and about every 80 um between. The four paths are
# the same length, so the partitions meet each other, which the chains and
# the ring need from one partition to the next. Fed from the port net as a
# whole, the pins saw 500 ps at SS after the long-wire repair.
set dbu [$block getDbUnitsPerMicron]
set tree_master [$db findMaster BUFx12_ASAP7_75t_L]
set repeater_step [expr {round(80.0 * $dbu)}]

# A net must not share its name with a cell. In the SPEF the reader then
# takes the net's inner nodes (NAME:12) for pins of the cell, drops them
# with STA-1652, and times the net without its wire: in trestle_route_1 the
# branch to the partitions read about 90 ps faster than its wires are.
proc wire_name {name} {
  return [regsub {^clkbuf_} $name clknet_]
}

# Buffers from one point to another, up or down first and then across, one
# at the far end and the others spread evenly between. Returns the net that
# the last one drives.
proc buffer_run {name input from to} {
  global tree_master repeater_step
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $repeater_step)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set travel [expr {double($length) * $i / $count}]
    set rise [expr {abs($y1 - $y0)}]
    if {$travel <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * $travel}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($travel - $rise)}]
      set y $y1
    }
    set next [clock_net [wire_name ${name}_$i]]
    add_buffer $tree_master ${name}_$i $net $next $x $y
    set net $next
  }
  return $net
}

# pins: a list of {iterm x y}, sorted west to east
proc partition_tree {name input from pins trunk_y} {
  if {[llength $pins] == 1} {
    lassign [lindex $pins 0] pin x y
    set output [buffer_run $name $input $from [list $x $trunk_y]]
    $pin connect $output
    return
  }
  set sum 0
  foreach entry $pins {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set node [list [expr {$sum / [llength $pins]}] $trunk_y]
  set output [buffer_run $name $input $from $node]
  set half [expr {[llength $pins] / 2}]
  partition_tree ${name}_w $output $node [lrange $pins 0 [expr {$half - 1}]] $trunk_y
  partition_tree ${name}_e $output $node [lrange $pins $half end] $trunk_y
}

# The CTS roots on each source net are kept for the balance below.
set tree_roots {}
set partition_groups {}
foreach {pin net} $partition_pins {
  if {![dict exists $tree_roots $net]} {
    dict set tree_roots $net [$net getITerms]
  }
  lassign [$pin getAvgXY] - x y
  dict lappend partition_groups $net [list $pin $x $y]
}
dict for {net pins} $partition_groups {
  set pins [lsort -integer -index 1 $pins]
  set port [lindex [$net getBTerms] 0]
  set port_box [$port getBBox]
  set root [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMin] - round(2.0 * $dbu)}]]
  set trunk_y [expr {[lindex $pins 0 2] + round(4.0 * $dbu)}]
  partition_tree clkbuf_partition_[$port getName] $net $root $pins $trunk_y
}

# DISTANT SINKS
# A register far from its leaf's driver gets a run of BUFx12 stages, one
# every 60 um at most and the last beside it. In trestle_route_5 the spare
# flop spare_0_0_15, in the strip under u_band0, hung 139 um from the BUFx24
# that the builder's long-wire repair put at its leaf's end, and saw 96.6 ps
# of clock slew at TT, against 60; the wire's own RC set it.
set far_limit [expr {round(70.0 * $dbu)}]
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [string match BUF* [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
      lappend far_sinks [list $iterm $net $driver_x $driver_y $x $y]
    }
  }
}
set saved_step $repeater_step
set repeater_step [expr {round(60.0 * $dbu)}]
set far_count 0
foreach entry $far_sinks {
  lassign $entry iterm net driver_x driver_y x y
  $iterm disconnect
  set output [buffer_run clkbuf_far_$far_count $net [list $driver_x $driver_y] [list $x $y]]
  $iterm connect $output
  puts [format "distant sink: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$net getName] [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]]
  incr far_count
}
set repeater_step $saved_step
puts "distant clock sinks given a run of their own: $far_count"
global_connect
detailed_placement
estimate_parasitics -placement

# TIMING AFTER THE TREE
# The port budgets take their reference pins from the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
read_mode func
free_scan_enable
estimate_parasitics -placement

# PARTITION BALANCE
# A partition's registers are clocked at its pin's arrival plus the insertion
# delay of its Liberty view, which is compared with the mean arrival of the
# top's own registers at SS and at FF. The earlier side gets a chain of BUFx4
# stages: the top's chain goes in front of the CTS roots, the partitions'
# chain in front of their tree, so that the partitions stay matched to each
# other. A stage adds less at FF than at SS, and the partitions' own trees
# scale less between the corners than the top's, so a chain that balances SS
# leaves the partitions late at FF (trestle_route_7: 13 ps at this stage).
# The chain is sized for the smaller of the two corners' worst offsets, from
# the stage delays that a first chain measures at each corner.
proc clock_of {net} {
  set port [[lindex [$net getBTerms] 0] getName]
  foreach clock [all_clocks] {
    if {[get_property [lindex [get_property $clock sources] 0] name] eq $port} {
      return [get_property $clock name]
    }
  }
  error "no clock on port $port"
}

proc delay_chain {name input loads count x y} {
  set master [$::db findMaster BUFx4_ASAP7_75t_L]
  set net $input
  for {set i 0} {$i < $count} {incr i} {
    set next [clock_net [wire_name ${name}_$i]]
    add_buffer $master ${name}_$i $net $next $x $y
    set net $next
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
}

proc remove_chain {name input loads count} {
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_destroy [$::block findInst ${name}_$i]
    odb::dbNet_destroy [$::block findNet [wire_name ${name}_$i]]
  }
}

proc partition_mean {net corner} {
  set sum 0.0
  set pins [dict get $::partition_groups $net]
  foreach entry $pins {
    set sum [expr {$sum + [partition_arrival [lindex $entry 0] $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# partitions after the top's registers: {ss ps ff ps}
proc clock_offsets {source clock_name} {
  set offsets {}
  foreach corner {ss ff} {
    dict set offsets $corner [expr {[partition_mean $source $corner] - [mean_clock_arrival $clock_name $corner]}]
  }
  return $offsets
}

# The count of stages, positive on the top's side, that leaves the smaller
# worst offset, for stage delays of step_ss and step_ff.
proc best_count {offsets step_ss step_ff} {
  set best 0
  set best_worst 1e30
  set limit [expr {int(ceil(abs([dict get $offsets ss]) / $step_ss)) + 2}]
  for {set count -$limit} {$count <= $limit} {incr count} {
    set worst [expr {max(abs([dict get $offsets ss] - $count * $step_ss), abs([dict get $offsets ff] - $count * $step_ff))}]
    if {$worst < $best_worst - 0.01} {
      set best $count
      set best_worst $worst
    }
  }
  return $best
}

proc build_balance {clock_name source roots count} {
  if {$count > 0} {
    lassign [[lindex $roots 0] getAvgXY] - x y
    delay_chain clkbuf_top_delay_$clock_name $source $roots $count $x $y
    return [list clkbuf_top_delay_$clock_name $roots]
  }
  set trunk [lindex [$source getITerms] end]
  foreach load [$source getITerms] {
    if {[string match clkbuf_partition_* [[$load getInst] getName]]} {
      set trunk $load
    }
  }
  lassign [$trunk getAvgXY] - x y
  delay_chain clkbuf_partition_delay_$clock_name $source [list $trunk] [expr {-$count}] $x $y
  return [list clkbuf_partition_delay_$clock_name [list $trunk]]
}

# A BUFx4 stage adds about 25 ps at SS and 14 ps at FF, until measured.
set balanced {}
dict for {source roots} $tree_roots {
  set clock_name [clock_of $source]
  set start [clock_offsets $source $clock_name]
  set count [best_count $start 25.0 14.0]
  if {$count != 0} {
    lassign [build_balance $clock_name $source $roots $count] chain loads
    detailed_placement
    estimate_parasitics -placement
    set first [clock_offsets $source $clock_name]
    set step_ss [expr {([dict get $start ss] - [dict get $first ss]) / $count}]
    set step_ff [expr {([dict get $start ff] - [dict get $first ff]) / $count}]
    puts [format "%s: %d stages, measured %.1f ps at SS and %.1f ps at FF a stage" $clock_name $count $step_ss $step_ff]
    set measured [best_count $start $step_ss $step_ff]
    if {$measured != $count && $step_ss > 0 && $step_ff > 0} {
      remove_chain $chain $source $loads [expr {abs($count)}]
      set count $measured
      if {$count != 0} {
        build_balance $clock_name $source $roots $count
      }
    }
  }
  lappend balanced $clock_name $source $count $start
}
if {[llength $balanced]} {
  detailed_placement
  estimate_parasitics -placement
  set summary [open $report a]
  foreach {clock_name source count start} $balanced {
    puts $summary [format "%s: %d BUFx4 stages of balance (positive on the top's side), partitions %.1f ps after the top's registers at SS and %.1f ps at FF before" \
      $clock_name $count [dict get $start ss] [dict get $start ff]]
    foreach corner {ss ff} {
      puts $summary [format "  %s top registers %.1f ps, partitions %.1f ps" $corner [mean_clock_arrival $clock_name $corner] [partition_mean $source $corner]]
      foreach entry [dict get $partition_groups $source] {
        set pin [lindex $entry 0]
        puts $summary [format "    %s/%s pin %.1f ps, with its insertion delay %.1f ps" [[$pin getInst] getName] [[$pin getMTerm] getName] \
          [pin_arrival $pin $corner] [partition_arrival $pin $corner]]
      }
    }
  }
  close $summary
}

# MEMORIES
# Each memory is fed by a run of BUFx12 stages from the tree net whose
# arrival, plus about 45 ps at SS for each 80 um stage of the run, comes
# nearest to the mean of the top's registers. Hung in parallel with the leaf
# nearest to its pin, a memory clock came 400 ps after the registers at SS:
# the leaves near the memories are scarce, and four memories shared one
# feed whose wire then ran over 200 um.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] - x y
  return [list $x $y]
}

proc iterm_arrival {iterm corner} {
  sta::worst_slack_cmd max
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set vertex [lindex [[get_pins $name] vertices] 0]
  foreach {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  return ""
}

# A run is built for each memory, and its arrival measured. A run that
# misses by more than 15 ps is built again from a tap chosen for the target
# less that error, which takes up the shared loads and stage delays that the
# estimate leaves out.
proc hang_sink {pin net target stem} {
  global memory_stage repeater_step
  set point [pin_point $pin]
  set best 1e30
  foreach candidate [tree_nets $net] {
    set driver [$candidate getFirstOutput]
    if {$driver eq "NULL" || [regexp {^clkbuf_(partition|memory|port)_} [[$driver getInst] getName]]} {
      continue
    }
    set arrival [iterm_arrival $driver ss]
    if {$arrival eq ""} {
      continue
    }
    set nearest 1e30
    foreach iterm [$candidate getITerms] {
      lassign [pin_point $iterm] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set tap [list $x $y]
      }
    }
    set stages [expr {max(1, int(ceil(double($nearest) / $repeater_step)))}]
    set error [expr {abs($arrival + $stages * $memory_stage - $target)}]
    if {$error < $best} {
      set best $error
      set feed $candidate
      set feed_tap $tap
    }
  }
  $pin disconnect
  set output [buffer_run $stem $feed $feed_tap $point]
  $pin connect $output
  return [$feed getName]
}

proc sink_stem {kind pin} {
  regsub -all {[^A-Za-z0-9_]} [[$pin getInst] getName] _ stem
  return clkbuf_${kind}_$stem
}

proc unhang_sink {pin stem} {
  $pin disconnect
  for {set i 1} {[set inst [$::block findInst ${stem}_$i]] ne "NULL"} {incr i} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy [$::block findNet [wire_name ${stem}_$i]]
  }
}

proc memory_arrival {pin corner} {
  return [iterm_arrival [[$pin getNet] getFirstOutput] $corner]
}

set memory_stage 45.0
set target [mean_clock_arrival clk_core ss]
set memory_feeds {}
foreach {pin net} $memory_pins {
  dict set memory_feeds $pin [hang_sink $pin $net $target [sink_stem memory $pin]]
}
detailed_placement
estimate_parasitics -placement
foreach {pin net} $memory_pins {
  set error [expr {[memory_arrival $pin ss] - $target}]
  puts [format "memory clock: %s fed from %s, %.1f ps from the registers at SS" [[$pin getInst] getName] [dict get $memory_feeds $pin] $error]
  if {abs($error) > 15.0} {
    unhang_sink $pin [sink_stem memory $pin]
    dict set memory_feeds $pin [hang_sink $pin $net [expr {$target - $error}] [sink_stem memory $pin]]
  }
}
set hung [llength [dict keys $memory_feeds]]
global_connect
detailed_placement
estimate_parasitics -placement
set summary [open $report a]
foreach {pin net} $memory_pins {
  set line "[[$pin getInst] getName] fed from [dict get $memory_feeds $pin]:"
  foreach corner {ss ff} {
    append line [format " %s %.1f ps (registers %.1f)" $corner [memory_arrival $pin $corner] [mean_clock_arrival clk_core $corner]]
  }
  puts $summary $line
}
close $summary

# PORT REGISTERS
# Sign-off holds the registers on port paths within 5% of the period of the
# mean arrival at every corner. The builder's long-wire repair can leave a
# whole leaf two stages late: in trestle_route_8 the first register of chain
# 4, u_dump_buffer.write_pointer[0], came 98 ps after the mean at SS here
# and 94 ps after routing. A port register more than 30 ps off at SS or FF
# is hung on a run of its own from the tree, as the memories are.
proc port_offsets {pin} {
  global register_means
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] vertices] 0]
  set offsets {}
  foreach {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    if {![dict exists $register_means $clock]} {
      foreach corner {ss ff} {
        dict set register_means $clock $corner [mean_clock_arrival $clock $corner]
      }
    }
    foreach corner {ss ff} {
      dict set offsets $corner [expr {[sta::time_sta_ui [dict get $corners $corner]] - [dict get $register_means $clock $corner]}]
    }
    return [list $clock $offsets]
  }
  return {}
}

set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  lappend port_pins [get_property $path startpoint]
}
set port_registers {}
foreach pin $port_pins {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]
      || [set clock_pin [$inst findITerm CLK]] eq "NULL"} {
    continue
  }
  dict set port_registers [$inst getName] $clock_pin
}

# A register behind a clock gate must stay behind it, so its run starts
# from the net that the gate drives, found by walking up the buffers.
proc clock_domain_net {pin} {
  set net [$pin getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

set port_limit 30.0
set register_means {}
set moved {}
dict for {name pin} $port_registers {
  set measured [port_offsets $pin]
  if {![llength $measured]} {
    continue
  }
  lassign $measured clock offsets
  if {abs([dict get $offsets ss]) <= $port_limit && abs([dict get $offsets ff]) <= $port_limit} {
    continue
  }
  set root [clock_domain_net $pin]
  hang_sink $pin $root [dict get $register_means $clock ss] [sink_stem port $pin]
  lappend moved $name $pin $root $clock $offsets
}
detailed_placement
estimate_parasitics -placement
set register_means {}
foreach {name pin root clock offsets} $moved {
  set error [dict get [lindex [port_offsets $pin] 1] ss]
  if {abs($error) > 15.0} {
    unhang_sink $pin [sink_stem port $pin]
    hang_sink $pin $root [expr {[dict get $register_means $clock ss] - $error}] [sink_stem port $pin]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set register_means {}
set summary [open $report a]
puts $summary "port registers: [dict size $port_registers], hung on a run of their own: [expr {[llength $moved] / 5}]"
foreach {name pin root clock offsets} $moved {
  set after [lindex [port_offsets $pin] 1]
  puts $summary [format "  %s: %s, SS %+.1f ps and FF %+.1f ps from the mean before, %+.1f and %+.1f after" $name $clock \
    [dict get $offsets ss] [dict get $offsets ff] [dict get $after ss] [dict get $after ff]]
}
close $summary
