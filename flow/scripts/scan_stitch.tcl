source [file dirname [info script]]/open.tcl
open_stage 3_1_spares 0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHAINS
set chain_plan [dict get {
  band {clk_core {0 1 2 3 4 5 6 7} clk_ring {8}}
  trestle {clk_core {0 1 2 3 4 5 6 7} clk_ring {8} clk_nav {9}}
} $design_top]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set output_gate_master [$db findMaster AND2x2_ASAP7_75t_L]

# Bus ports are stored with escaped brackets.
set ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ {}} [$bterm getName]] $bterm
}

proc port_net {name} {
  global block ports
  set bterm [dict get $ports $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tied {net} {
  set source [driver $net]
  return [expr {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]}]
}

# A tie cell left without loads goes with its net.
proc remove_idle_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# CLOCK ROOTS
# Clock gates and buffers are passed back to the port. An odd number of
# inverters would make a falling-edge register, which no chain expects.
proc clock_root {net} {
  global root_of
  set start [$net getName]
  if {[info exists root_of($start)]} {
    return $root_of($start)
  }
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "NULL"} {
      error "scan: clock net $start has no driver"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      error "scan: clock net $start passes $master [$inst getName]"
    }
  }
  if {$inverted} {
    error "scan: clock net $start is inverted from [$net getName]"
  }
  set root_of($start) [$net getName]
  return $root_of($start)
}

# SYNCHRONIZERS
# First stages are found by name, and second stages as the registers that a
# first stage reaches through the reset gating. Both stay out of the chains.
set excluded [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  if {[regexp {\.stage1(\\?\[[0-9]+\\?\])?\$} [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend first_stages $inst
  }
}
foreach inst $first_stages {
  dict set excluded [$inst getName] "synchronizer first stage"
  set nets [output_nets $inst]
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {$load eq $inst} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$load findITerm SI] ne "NULL" || [$load findITerm CLK] ne "NULL"} {
          if {$pin eq "D"} {
            dict set excluded [$load getName] "synchronizer second stage"
          }
          continue
        }
        lappend next {*}[output_nets $load]
      }
    }
    set nets $next
  }
}
foreach inst [$block getInsts] {
  if {[regexp {\.stage2(\\?\[[0-9]+\\?\])?\$} [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    dict set excluded [$inst getName] "synchronizer second stage"
  }
}
if {[dict size $excluded] != 2 * [llength $first_stages]} {
  error "scan: [llength $first_stages] synchronizer first stages but [dict size $excluded] registers to leave out"
}

# SCAN REGISTERS BY DOMAIN
set plain {}
foreach domain [dict keys $chain_plan] {
  set members($domain) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set scan_input [$inst findITerm SI]
  if {[dict exists $excluded $name]} {
    # An excluded scan register gets its data on both mux inputs, so that
    # it behaves as a plain flop in every mode.
    if {$scan_input ne "NULL"} {
      $scan_input disconnect
      $scan_input connect [[$inst findITerm D] getNet]
    }
    continue
  }
  if {$scan_input eq "NULL"} {
    lappend plain $name
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_plan $root]} {
    error "scan: $name is clocked from $root, which has no chain"
  }
  lappend members($root) [list $inst {*}[center $inst]]
  set gate_source [driver [[$inst findITerm CLK] getNet]]
  set gating([$inst getName]) [expr {$gate_source eq "NULL" ? $root : [[$gate_source getInst] getName]}]
}

# ORDER
# Each domain is cut into vertical stripes of equal count, one per chain,
# matched to the chains by the order of their scan_in pins. A chain starts
# at the register nearest its scan_in pin and then takes the nearest
# register left in its stripe, found through a grid of buckets.
set bucket_size [expr {5 * $dbu}]

proc nearest_neighbour_order {points start} {
  global bucket_size
  foreach point $points {
    lassign $point inst x y
    lappend bucket([expr {$x / $bucket_size}],[expr {$y / $bucket_size}]) $point
  }
  set column_limit 0
  set row_limit 0
  foreach key [array names bucket] {
    lassign [split $key ,] column row
    set column_limit [expr {max($column_limit, $column)}]
    set row_limit [expr {max($row_limit, $row)}]
  }

  set order {}
  lassign $start x y
  for {set left [llength $points]} {$left > 0} {incr left -1} {
    set column [expr {$x / $bucket_size}]
    set row [expr {$y / $bucket_size}]
    set span [expr {max($column, $column_limit - $column, $row, $row_limit - $row)}]
    set best {}
    set best_distance 0
    for {set ring 0} {$ring <= $span} {incr ring} {
      set keys {}
      if {$ring == 0} {
        lappend keys $column,$row
      }
      for {set i [expr {$column - $ring}]} {$ring > 0 && $i <= $column + $ring} {incr i} {
        lappend keys $i,[expr {$row - $ring}] $i,[expr {$row + $ring}]
      }
      for {set j [expr {$row - $ring + 1}]} {$ring > 0 && $j < $row + $ring} {incr j} {
        lappend keys [expr {$column - $ring}],$j [expr {$column + $ring}],$j
      }
      foreach key $keys {
        if {![info exists bucket($key)]} {
          continue
        }
        foreach point $bucket($key) {
          set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $point
            set best_distance $distance
            set best_key $key
          }
        }
      }
      # Anything in a further ring lies at least this far away.
      if {$best ne "" && $best_distance <= $ring * $bucket_size} {
        break
      }
    }
    set index [lsearch -exact $bucket($best_key) $best]
    set bucket($best_key) [lreplace $bucket($best_key) $index $index]
    if {[llength $bucket($best_key)] == 0} {
      unset bucket($best_key)
    }
    lappend order $best
    lassign $best inst x y
  }
  return $order
}

# A link between registers behind different clock gates gets no common
# path credit below the clock port, so it needs hold buffers where a link
# inside one gate's registers needs none (band_route_4: 1,985 of 2,522
# such links buffered, against none of 3,389 on one leaf). A chain
# therefore takes the registers of one gate at a time: next the gate with
# the register nearest to where the chain stands, in nearest-neighbour
# order inside it.
proc gated_order {points start} {
  global gating
  foreach point $points {
    lappend group($gating([[lindex $point 0] getName])) $point
  }
  set order {}
  lassign $start x y
  while {[array size group] > 0} {
    set best {}
    set best_distance 0
    foreach name [lsort [array names group]] {
      foreach point $group($name) {
        set distance [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
    }
    set part [nearest_neighbour_order $group($best) [list $x $y]]
    set part [two_opt $part [list $x $y] [lrange [lindex $part end] 1 2]]
    lappend order {*}$part
    lassign [lindex $part end] inst x y
    unset group($best)
  }
  return $order
}

# Two-opt moves then remove the crossings and long returns that the greedy
# order leaves, with both pins held as the ends of the path. Each register
# is tried against its nearest neighbours only.
proc two_opt {order start end} {
  global bucket_size
  set count [llength $order]
  lassign $start x(0) y(0)
  set id 1
  foreach point $order {
    lassign $point inst x($id) y($id)
    set instance($id) $inst
    lappend bucket([expr {$x($id) / $bucket_size}],[expr {$y($id) / $bucket_size}]) $id
    incr id
  }
  set last [expr {$count + 1}]
  lassign $end x($last) y($last)

  for {set id 1} {$id <= $count} {incr id} {
    set column [expr {$x($id) / $bucket_size}]
    set row [expr {$y($id) / $bucket_size}]
    set candidates {}
    foreach i [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      foreach j [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![info exists bucket($i,$j)]} {
          continue
        }
        foreach other $bucket($i,$j) {
          if {$other != $id} {
            lappend candidates [list $other [expr {abs($x($other) - $x($id)) + abs($y($other) - $y($id))}]]
          }
        }
      }
    }
    set neighbours($id) {}
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 7] {
      lappend neighbours($id) [lindex $candidate 0]
    }
  }

  set tour {}
  for {set id 0} {$id <= $last} {incr id} {
    lappend tour $id
    set position($id) $id
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set moves 0
    for {set id 1} {$id <= $count} {incr id} {
      foreach other $neighbours($id) {
        set a $position($id)
        set b $position($other)
        # Each pair is tried as the first and as the second new edge.
        foreach {i j} [list [expr {min($a, $b)}] [expr {max($a, $b)}] [expr {min($a, $b) - 1}] [expr {max($a, $b) - 1}]] {
          if {$i < 0 || $j >= $last || $j < $i + 2} {
            continue
          }
          set p [lindex $tour $i]
          set q [lindex $tour [expr {$i + 1}]]
          set r [lindex $tour $j]
          set s [lindex $tour [expr {$j + 1}]]
          set gain [expr {abs($x($p) - $x($q)) + abs($y($p) - $y($q)) + abs($x($r) - $x($s)) + abs($y($r) - $y($s)) \
            - abs($x($p) - $x($r)) - abs($y($p) - $y($r)) - abs($x($q) - $x($s)) - abs($y($q) - $y($s))}]
          if {$gain <= 0} {
            continue
          }
          set tour [lreplace $tour [expr {$i + 1}] $j {*}[lreverse [lrange $tour [expr {$i + 1}] $j]]]
          for {set k [expr {$i + 1}]} {$k <= $j} {incr k} {
            set position([lindex $tour $k]) $k
          }
          incr moves
          set a $position($id)
          set b $position($other)
        }
      }
    }
    if {$moves == 0} {
      break
    }
  }

  set result {}
  foreach id [lrange $tour 1 $count] {
    lappend result [list $instance($id) $x($id) $y($id)]
  }
  return $result
}

proc segment_end {chain} {
  global ports
  set net [[dict get $ports "scan_in\[$chain\]"] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  return [pin_center [dict get $ports "scan_out\[$chain\]"]]
}

set chain_order [dict create]
foreach domain [dict keys $chain_plan] {
  set chains [dict get $chain_plan $domain]
  set by_pin {}
  foreach chain $chains {
    lappend by_pin [list $chain [lindex [pin_center [dict get $ports "scan_in\[$chain\]"]] 0]]
  }
  set chains_by_pin {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 0 $by_pin]] {
    lappend chains_by_pin [lindex $entry 0]
  }
  set sorted [lsort -integer -index 1 $members($domain)]
  set count [llength $sorted]
  set stripes [llength $chains]
  for {set i 0} {$i < $stripes} {incr i} {
    set chain [lindex $chains_by_pin $i]
    set stripe [lrange $sorted [expr {$i * $count / $stripes}] [expr {($i + 1) * $count / $stripes - 1}]]
    if {[llength $stripe] == 0} {
      error "scan: chain $chain on $domain has no registers"
    }
    set start [pin_center [dict get $ports "scan_in\[$chain\]"]]
    set order [gated_order $stripe $start]

    # The first register of a chain is a port register to sign-off, whose
    # clock must stay near the mean of the others. A spare flop hangs on
    # whichever leaf was nearest (81 ps late at SS in trestle_route_2), so
    # the first regular register is brought to the front.
    set first 0
    while {$first < [llength $order] && [string match spare_* [[lindex $order $first 0] getName]]} {
      incr first
    }
    if {$first > 0 && $first < [llength $order]} {
      set order [linsert [lreplace $order $first $first] 0 [lindex $order $first]]
    }
    dict set chain_order $chain $order
    dict set chain_domain $chain $domain
  }
}

# STITCH
# The scan_in port feeds the first register, and each QN feeds the next SI,
# so the chain inverts once per register. Whatever the scan_in port drove
# before (a partition's chain, at the top) is moved to the end of this
# segment. A segment that hands nothing on drives scan_out, in place of the
# tie cell that the RTL left there.
set scan_enable [port_net scan_en]
set rows {}
foreach chain [lsort -integer [dict keys $chain_order]] {
  set order [dict get $chain_order $chain]
  set end [segment_end $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set handed_on {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      lappend handed_on $iterm
    }
  }

  set wire 0
  set longest 0
  lassign [pin_center [dict get $ports "scan_in\[$chain\]"]] x y
  foreach point [concat $order [list [list NULL {*}$end]]] {
    lassign $point inst next_x next_y
    set hop [expr {abs($next_x - $x) + abs($next_y - $y)}]
    set wire [expr {$wire + $hop}]
    set longest [expr {max($longest, $hop)}]
    set x $next_x
    set y $next_y
    if {$inst eq "NULL"} {
      break
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set shift_enable [$inst findITerm SE]
    set enable_net [$shift_enable getNet]
    if {$enable_net eq "NULL" || [tied $enable_net]} {
      $shift_enable disconnect
      $shift_enable connect $scan_enable
      remove_idle_tie $enable_net
    }
    set previous [output_net $inst QN]
  }

  # Lockup latch
  # Open while the clock is low, so that the next segment, whose clock may
  # arrive late, still captures the bit that left on the rising edge.
  set last [lindex $order end 0]
  set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
  [$lockup findITerm D] connect $previous
  [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
  $lockup setOrient [$last getOrient]
  $lockup setLocation {*}[$last getLocation]
  $lockup setPlacementStatus PLACED

  # The latch opens on the falling edge, which no functional output budget
  # allows for. The segment's output is therefore gated by scan_en, so that
  # it stays low outside shift, as the RTL has it, and carries no timing path.
  set gate [odb::dbInst_create $block $output_gate_master scan_output_gate_$chain]
  set latched [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$lockup findITerm Q] connect $latched
  [$gate findITerm A] connect $latched
  [$gate findITerm B] connect $scan_enable
  $gate setOrient [$last getOrient]
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED

  if {[llength $handed_on] > 0} {
    set target [odb::dbNet_create $block scan_chain_${chain}_segment_out]
    set ends {}
    foreach iterm $handed_on {
      lappend ends [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      $iterm disconnect
      $iterm connect $target
    }
    set ends [join $ends ,]
  } else {
    set target [port_net "scan_out\[$chain\]"]
    set source [driver $target]
    if {$source ne "NULL"} {
      set tie [$source getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        error "scan: scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
      }
      $source disconnect
      odb::dbInst_destroy $tie
    }
    set ends "scan_out\[$chain\]"
  }
  [$gate findITerm Y] connect $target

  lappend rows [list $chain [dict get $chain_domain $chain] [llength $order] \
    [expr {[llength $order] % 2 ? "yes" : "no"}] [$lockup getName] \
    [format %.1f [expr {double($wire) / $dbu}]] [format %.1f [expr {double($longest) / $dbu}]] $ends]
}

# CLOCK GATE TEST ENABLE
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  remove_idle_tie $net
  incr gates
}

global_connect

# REPORT
set report [open $build_dir/reports/scan_chains.txt w]
puts $report "$design_top scan chains, stitched after global placement"
puts $report ""
puts $report [format "%-5s  %-8s  %6s  %-9s  %-14s  %9s  %10s  %s" chain domain flops inverting lockup wire_um longest_um "ends at"]
foreach row $rows {
  puts $report [format "%-5s  %-8s  %6d  %-9s  %-14s  %9s  %10s  %s" {*}$row]
}
puts $report ""
puts $report "Lockup latches: [llength $rows] ([$lockup_master getName]), each followed by an [$output_gate_master getName] on scan_en"
puts $report "Clock gates with the test enable on scan_en: $gates"
puts $report "Excluded registers: [dict size $excluded]"
foreach name [lsort [dict keys $excluded]] {
  puts $report "  $name ([dict get $excluded $name])"
}
puts $report "Registers without a scan input: [llength $plain]"
foreach name [lsort $plain] {
  puts $report "  $name"
}
close $report
puts "scan: [llength $rows] chains, [dict size $excluded] registers excluded, $gates clock gates on scan_en"

save_stage 3_1_scan
