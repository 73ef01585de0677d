source [file dirname [info script]]/open.tcl

# PARASITICS
# Extracted in a session of its own, and read once for each corner, so that
# the stage sees the slack that sign-off will read.
exec env EXTRACT_STAGE=5_2_detail_route openroad -exit -no_init -threads 4 \
  [file dirname [info script]]/extract.tcl >& $build_dir/logs/5_3_extract.log

set ::clock_tree_built 1
open_stage 5_2_detail_route
# A node that the reader cannot place (STA-1652) leaves its net without
# wires, and the slack then reads better than the layout is.
foreach corner {ss ff} {
  tee -quiet -variable messages [list read_spef -corner $corner $build_dir/5_2_detail_route.spef]
  if {[regexp {STA-1652} $messages]} {
    error "the SPEF names nodes that the netlist lacks"
  }
}

set db [ord::get_db]
set block [ord::get_db_block]
set report $build_dir/reports/5_3_route_eco.txt
file delete $report

proc slack_summary {label} {
  set line [format "%-9s setup %6.1f ps at SS, hold %6.1f ps at SS, %6.1f ps at FF" $label \
    [sta::worst_slack -scene ss -max] [sta::worst_slack -scene ss -min] [sta::worst_slack -scene ff -min]]
  puts $line
  return $line
}
set summary [list [slack_summary routed]]

# The top's clock balance comes before the data paths (top_clock_swap.tcl).
if {[llength $hard_blocks]} {
  source $flow_dir/scripts/top_wires.tcl
  source $flow_dir/scripts/top_clock_swap.tcl
  lappend summary [slack_summary balanced]
}

# HOLD BY THRESHOLD SWAP
# The last hold misses appear only with extracted wires. Rerouting a routed
# block for a few buffers meant a whole new detailed route, so the cells of
# each failing data path are swapped from LVT to RVT instead, from the
# endpoint back. The flavours share their layout, so no wire changes. A swap
# that leaves a setup miss through the cell is undone.
# The margin is 6 ps: flat timing across the hierarchy can read a partition's
# inner hold paths a few ps worse than the partition's own run does.
set hold_margin 6.0
# At the top, paths that a partition captures took a margin of 25 ps while
# the views read such paths up to 15 ps better than flat timing. The top's
# constraints now give the views that margin themselves (Partition views in
# the SDC), so these paths take the common margin.
set partition_hold_margin $hold_margin
set partition_inputs {}
foreach name $hard_blocks {
  foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {![regexp {/clk_[^/]*$} [get_full_name $pin]]} {
        lappend partition_inputs $pin
      }
    }
  }
}
proc endpoint_margin {endpoint} {
  if {[lsearch -exact $::partition_input_names [get_full_name $endpoint]] >= 0} {
    return $::partition_hold_margin
  }
  return $::hold_margin
}
set partition_input_names [lsort [lmap pin $partition_inputs {get_full_name $pin}]]
set swaps {}
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    return NULL
  }
  return [$::db findMaster $slower]
}

for {set round 1} {$round <= 8} {incr round} {
  # The path objects go stale with the first swap, and with the next query,
  # so each query's paths are read out at once.
  set work {}
  set queries [list [list -slack_max $hold_margin]]
  if {[llength $partition_inputs]} {
    lappend queries [list -to $partition_inputs -slack_max $partition_hold_margin]
  }
  foreach query $queries {
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 {*}$query] {
      set cells {}
      foreach point [get_property $path_end points] {
        set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
        if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
          lappend cells $inst
        }
      }
      set start [get_property $path_end startpoint]
      # The database keeps the brackets of register names escaped.
      set launch [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} [get_full_name [$start instance]]]]
      lappend work [get_property $path_end endpoint] $cells $launch
    }
  }
  if {![llength $work]} {
    break
  }

  set changed 0
  foreach {endpoint cells launch} $work {
    set margin [endpoint_margin $endpoint]
    foreach inst [lreverse $cells] {
      if {[get_property $endpoint slack_min] >= $margin} {
        break
      }
      set slower [slower_master $inst]
      if {$slower eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      $inst swapMaster $slower
      set output [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
      if {[get_property $output slack_max] < 0} {
        $inst swapMaster $master
        continue
      }
      lappend swaps [$inst getName] [$master getName] [$slower getName]
      incr changed
    }

    # At the top, a path still under the margin with no data cell left to
    # swap takes the slower clock-to-output of its launching register in RVT
    # (trestle_route_3: a ring register straight into the SI of one clocked
    # 64 ps later at FF). Every partition path ended above 0 without it
    # (band_route_4), so the partition keeps its result.
    if {![llength $hard_blocks] || $launch eq "NULL" || [get_property $endpoint slack_min] >= $margin} {
      continue
    }
    set name [[$launch getMaster] getName]
    if {![regexp {^(DFF|SDF)} $name] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower]} {
      continue
    }
    set master [$launch getMaster]
    $launch swapMaster [$db findMaster $slower]
    set output [get_pins [$launch getName]/[[[$launch getFirstOutput] getMTerm] getName]]
    if {[get_property $output slack_max] < 0} {
      $launch swapMaster $master
      continue
    }
    lappend swaps [$launch getName] [$master getName] $slower
    incr changed
  }
  lappend summary "round $round: [expr {[llength $work] / 3}] endpoints under $hold_margin ps (partition inputs $partition_hold_margin ps), $changed cells swapped"
  if {!$changed} {
    break
  }
}

# MEMORY CLOCKS BY THRESHOLD SWAP
# At the top each memory's clock comes through a run of BUFx12 stages
# balanced to the registers at SS (top_cts.tcl), and at FF it can arrive
# later than them: in trestle_route_6 the clock of code bank 4 came 86 ps
# after its writers at FF, and two of its data inputs missed hold by 4.0 and
# 1.6 ps with every cell of their paths, and their registers, already in
# RVT. A memory with an input under the hold margin takes its run in SLVT,
# which shares the layout, unless that leaves a setup miss at its pins.
proc memory_pins_slack {cell kind} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[regexp {/clk$} [get_full_name $pin]]} {
      continue
    }
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
if {[llength $hard_blocks]} {
  set memory_swaps 0
  foreach name $macros {
    foreach cell [get_cells -quiet -filter "ref_name == $name" *] {
      set before [memory_pins_slack $cell slack_min]
      if {$before >= $hold_margin} {
        continue
      }
      set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} [get_full_name $cell]]]
      regsub -all {[^A-Za-z0-9_]} [$inst getName] _ stem
      set run {}
      for {set i 1} {[set buffer [$block findInst clkbuf_memory_${stem}_$i]] ne "NULL"} {incr i} {
        set master [$buffer getMaster]
        if {[regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} faster]} {
          lappend run $buffer $master
          $buffer swapMaster [$db findMaster $faster]
        }
      }
      if {![llength $run]} {
        lappend summary "  memory clock: [get_full_name $cell] has no run to swap, hold [format %.1f $before] ps"
        continue
      }
      set hold [memory_pins_slack $cell slack_min]
      set setup [memory_pins_slack $cell slack_max]
      if {$setup < 0 || $hold <= $before} {
        foreach {buffer master} $run {
          $buffer swapMaster $master
        }
        lappend summary [format "  memory clock: %s kept, hold %.1f ps, with SLVT %.1f ps and setup %.1f ps" \
          [get_full_name $cell] $before $hold $setup]
        continue
      }
      foreach {buffer master} $run {
        lappend swaps [$buffer getName] [$master getName] [[$buffer getMaster] getName]
      }
      lappend summary [format "  memory clock: %s run in SLVT, %d stages, hold %.1f to %.1f ps, setup %.1f ps" \
        [get_full_name $cell] [expr {[llength $run] / 2}] $before $hold $setup]
      incr memory_swaps
    }
  }
  lappend summary "memory clocks: $memory_swaps runs swapped to SLVT"
}

# SLEW BY THRESHOLD SWAP
# At the top, extracted wires can leave a weak driver over the slew limit
# (trestle_route_4: a hold buffer, HB4xp67 in LVT, driving 48 um of wire to
# four registers at 331 ps against 320 ps at SS, with 131 ps of hold slack
# at the loads). Its driver takes the SLVT flavour, which shares its layout,
# unless that leaves a load under the hold margin. Every partition pin ended
# within the limit without it (band_route_4), so the partition keeps its
# result.
proc slew_violators {} {
  tee -quiet -variable text {report_check_types -max_slew -violators -corner ss}
  set pins {}
  foreach line [split $text "\n"] {
    if {[lindex $line end] eq "(VIOLATED)"} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}
if {[llength $hard_blocks]} {
  set over [slew_violators]
  set drivers {}
  foreach name $over {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
    if {[llength $driver] == 1 && [lsearch -exact $drivers [get_full_name $driver]] < 0} {
      lappend drivers [get_full_name $driver]
    }
  }
  set slew_swaps 0
  foreach driver $drivers {
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} [get_full_name [[get_pins $driver] instance]]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} faster]} {
      continue
    }
    $inst swapMaster [$db findMaster $faster]
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"]
    set worst [tcl::mathfunc::min {*}[lmap load $loads {get_property $load slack_min}]]
    if {$worst < $hold_margin} {
      $inst swapMaster $master
      lappend summary "  slew: $driver kept as [$master getName], hold [format %.1f $worst] ps with $faster"
      continue
    }
    lappend swaps [$inst getName] [$master getName] $faster
    incr slew_swaps
  }
  lappend summary "slew: [llength $over] pins over the limit at SS, [llength $drivers] drivers, $slew_swaps swapped to SLVT, [llength [slew_violators]] pins over after"
}

# FLAT TIMING ACROSS THE PARTITIONS' PINS
# Everything above times the partitions by their views. Here the netlist
# with the swaps so far, the routed wires and each partition's own netlist
# and SPEF are timed flat (checks/flat_timing.tcl) at both corners in the
# functional mode, and each path across a partition's pin under
# flat_hold_margin (hold) or 0 ps (setup) has the top's cells on it swapped
# from the pin back: LVT to RVT for hold, RVT to LVT for setup, each kept
# only if the view-based slack of the other check through it stays met,
# over up to three rounds. A path with nothing left to swap stays for the
# flat check to report.
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L} faster] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    return NULL
  }
  return [$::db findMaster $faster]
}

proc db_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  return $inst
}

if {[llength $hard_blocks]} {
  set flat_hold_margin 3.0
  set flat_dir $build_dir/flat_eco
  file mkdir $flat_dir
  set physical_only {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  # The swaps touch no clock, so the port budgets' reference registers are
  # named once, as the flat check names them.
  write_verilog -remove_cells $physical_only $flat_dir/trestle.v
  foreach corner {slow fast} {
    catch {exec env MODE=func CORNER=$corner STEP=reference TOP_NETLIST=$flat_dir/trestle.v \
      TOP_SPEF=$build_dir/5_2_detail_route.spef REPORT_DIR=$flat_dir sta -no_splash -exit $flow_dir/../checks/flat_timing.tcl \
      >& $flat_dir/reference_$corner.log}
    if {![file exists $flat_dir/port_reference_func_$corner.txt]} {
      error "flat timing at $corner named no port reference (see $flat_dir/reference_$corner.log)"
    }
  }
  for {set round 1} {$round <= 3} {incr round} {
    write_verilog -remove_cells $physical_only $flat_dir/trestle.v
    set crossings {}
    foreach corner {slow fast} {
      set list $flat_dir/crossing_${corner}_$round.txt
      file delete $list
      catch {exec env MODE=func CORNER=$corner TOP_NETLIST=$flat_dir/trestle.v \
        TOP_SPEF=$build_dir/5_2_detail_route.spef REPORT_DIR=$flat_dir CROSSING_LIST=$list \
        PORT_REFERENCE=$flat_dir/port_reference_func_$corner.txt \
        CROSSING_MARGIN=$flat_hold_margin sta -no_splash -exit $flow_dir/../checks/flat_timing.tcl \
        >& $flat_dir/flat_${corner}_$round.log}
      if {![file exists $list]} {
        error "flat timing at $corner wrote no crossing list (see $flat_dir/flat_${corner}_$round.log)"
      }
      set handle [open $list]
      foreach line [split [string trim [read $handle]] "\n"] {
        if {$line ne ""} {
          lappend crossings [linsert $line 0 $corner]
        }
      }
      close $handle
    }
    set changed 0
    foreach crossing $crossings {
      lassign $crossing corner check slack endpoint cells
      if {$check eq "setup" && $slack >= 0} {
        continue
      }
      foreach name [lreverse $cells] {
        set inst [db_inst $name]
        if {$inst eq "NULL"} {
          continue
        }
        set other [expr {$check eq "hold" ? [slower_master $inst] : [faster_master $inst]}]
        if {$other eq "NULL"} {
          continue
        }
        set master [$inst getMaster]
        $inst swapMaster $other
        set output [get_pins [$inst getName]/[[[$inst getFirstOutput] getMTerm] getName]]
        if {[get_property $output [expr {$check eq "hold" ? "slack_max" : "slack_min"}]] < 0} {
          $inst swapMaster $master
          continue
        }
        lappend swaps [$inst getName] [$master getName] [$other getName]
        incr changed
      }
    }
    lappend summary "flat round $round: [llength $crossings] paths across the partitions' pins under the margin, $changed cells swapped"
    foreach crossing [lrange $crossings 0 9] {
      lappend summary "  [lrange $crossing 0 3]"
    }
    if {!$changed} {
      break
    }
  }
}

# No slack summary follows the swaps: in this session the swapped cells'
# timing read 750 ps of setup miss where a new session on the saved database
# read +27.9 ps (band, 8 swaps). Sign-off times the result.
foreach {name from to} $swaps {
  lappend summary "  $name: $from to $to"
}

# SUPPLY VIA CONFLICTS
# The router left a signal wire on M4 within the deck's end-of-line keep-out
# of a VDD via stack between an M5 strap and an M2 rail, and its own check did
# not report it. Each listed stack is taken out below M5; its rail stays fed
# by the stacks one strap pitch either side. A listed point without a stack
# stops the stage, so that a new route cannot leave a stale entry.
foreach {net_name x y} $supply_via_removals {
  set net [$block findNet $net_name]
  set point_x [expr {round($x * [$block getDbUnitsPerMicron])}]
  set point_y [expr {round($y * [$block getDbUnitsPerMicron])}]
  set removed 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMin] > $point_x || [$shape xMax] < $point_x || [$shape yMin] > $point_y || [$shape yMax] < $point_y} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set cut [expr {[[$via getBottomLayer] getName] in {M2 M3 M4}}]
      } else {
        set cut [expr {[[$shape getTechLayer] getName] in {M3 M4}}]
      }
      if {$cut} {
        odb::dbSBox_destroy $shape
        incr removed
      }
    }
  }
  if {!$removed} {
    error "no $net_name via stack at $x $y to take out"
  }
  lappend summary "$net_name via stack at $x $y um taken out below M5: $removed shapes"
}

set handle [open $report w]
puts $handle [join $summary "\n"]
close $handle

# The top's clock balance with extracted wires (top_wires.tcl).
if {[llength $hard_blocks]} {
  source $flow_dir/scripts/top_wires.tcl
  report_partition_balance $report
}
save_stage 5_3_route_eco
