# CLOCK BALANCE BY THRESHOLD SWAP
# With extracted wires the top's own tree can come out faster than the
# estimates that the tree stage balanced on (trestle_route_2: top registers
# 662.5 ps at SS against 752.6 ps estimated, partitions 766 ps), so that
# the partitions capture late and paths from the top into them miss hold.
# The balance is mended without a wire change. The top's balance chain goes
# from LVT to RVT, which delays the top's registers and memories alike, and
# then the partition branch goes from LVT to SLVT, a level at a time, which
# speeds up all four partitions alike. Last, the top's own tree goes from LVT
# to RVT a level at a time, from the root to the leaves, which delays every
# register below it alike (trestle_route_3: clk_ring was still 49 ps late at
# SS once the chain and the branch were swapped). The steps stop once the
# partitions are early at either corner, since a partition clocked early
# loses its paths into the top.
proc clock_offset {clock_name port corner} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $::hard_blocks} {
      set sum [expr {$sum + [partition_arrival [$inst findITerm $port] $corner]}]
      incr count
    }
  }
  return [expr {$sum / $count - [mean_clock_arrival $clock_name $corner]}]
}

# Steps for one clock: each chain stage alone, then the branch level by
# level, the halves and quarters together so that the partitions stay
# matched.
proc balance_steps {port} {
  set block [ord::get_db_block]
  set steps {}
  for {set i 0} {[set inst [$block findInst clkbuf_top_delay_${port}_$i]] ne "NULL"} {incr i} {
    lappend steps [list $inst R]
  }
  set levels {}
  foreach inst [$block getInsts] {
    if {[regexp "^clkbuf_partition_${port}((?:_\[we\])*)_(\\d+)\$" [$inst getName] -> branch index]} {
      dict lappend levels [list [string length $branch] $index] $inst
    }
  }
  foreach level [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $levels]]] {
    set group {}
    foreach inst [dict get $levels $level] {
      lappend group $inst SL
    }
    lappend steps $group
  }

  # The builder names its buffers clkbuf_LEVEL_..._ROOT and clkbuf_leaf_N_ROOT,
  # with the root net named after the port, or PORT_regs behind a chain. A
  # register given a buffer of its own by the tree stage (clkbuf_sink_N) has
  # it in place of a leaf. A level is swapped only where every register and
  # memory of the port passes the same number of its buffers, so that the
  # swap delays them alike: at the top's clk_core the clock gates hang on the
  # leaves of a shallower tree than the ungated registers.
  set tree [dict create]
  set passes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match clkbuf* [$inst getName]] || [string match ICG* [$master getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm clk]
    }
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    set count [dict create]
    set seen {}
    set reached 0
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set reached [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      set name [$buffer getName]
      set level ""
      if {[regexp "^clkbuf_(leaf_\\d+_${port}(?:_regs)?|sink_\\d+)\$" $name]} {
        set level leaf
      } else {
        regexp "^clkbuf_(\\d+)(?:_\\d+)*_${port}(?:_regs)?\$" $name -> level
      }
      if {$level ne ""} {
        dict incr count $level
        lappend seen $level $buffer
      }
      set input [$buffer findITerm A]
      if {$input eq "NULL"} {
        set input [$buffer findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    if {$reached} {
      lappend passes $count
      foreach {level buffer} $seen {
        dict set tree $level $buffer 1
      }
    }
  }
  set tree_levels [lsort -integer [lsearch -all -inline -not [dict keys $tree] leaf]]
  if {[dict exists $tree leaf]} {
    lappend tree_levels leaf
  }
  foreach level $tree_levels {
    set counts {}
    foreach count $passes {
      lappend counts [expr {[dict exists $count $level] ? [dict get $count $level] : 0}]
    }
    if {[llength [lsort -unique $counts]] != 1} {
      continue
    }
    set group {}
    foreach inst [dict keys [dict get $tree $level]] {
      lappend group $inst R
    }
    lappend steps $group
  }
  return $steps
}

proc flavour_master {inst vt} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name "_ASAP7_75t_$vt" other]} {
    return NULL
  }
  return [$::db findMaster $other]
}

# The tree stage balances both corners on estimated wires, and the swaps
# only trim what extraction moved: a step is kept while it lowers the worse
# of the two corners' offsets. Judged at SS alone, the swaps of
# trestle_route_7 took clk_core from 123.4 to 9.0 ps there and left 62.0 ps
# at FF, because RVT slows a stage far more at SS than at FF.
proc worst_offset {clock_name port} {
  return [expr {max(abs([clock_offset $clock_name $port ss]), abs([clock_offset $clock_name $port ff]))}]
}

set clock_swaps {}
foreach {clock_name port} {clk_core clk_core clk_ring clk_ring} {
  lappend summary [format "%s: partitions %.1f ps after the top's registers at SS, %.1f ps at FF" \
    $clock_name [clock_offset $clock_name $port ss] [clock_offset $clock_name $port ff]]
  set worst [worst_offset $clock_name $port]
  foreach step [balance_steps $port] {
    if {[clock_offset $clock_name $port ss] <= 0 || [clock_offset $clock_name $port ff] <= 0} {
      break
    }
    set undo {}
    foreach {inst vt} $step {
      set other [flavour_master $inst $vt]
      if {$other eq "NULL"} {
        continue
      }
      lappend undo $inst [$inst getMaster]
      $inst swapMaster $other
    }
    set after [worst_offset $clock_name $port]
    if {$after >= $worst} {
      foreach {inst master} $undo {
        $inst swapMaster $master
      }
      break
    }
    foreach {inst master} $undo {
      lappend clock_swaps [$inst getName] [$master getName] [[$inst getMaster] getName]
    }
    set worst $after
  }
  lappend summary [format "%s: after the swaps %.1f ps at SS, %.1f ps at FF" \
    $clock_name [clock_offset $clock_name $port ss] [clock_offset $clock_name $port ff]]
}
foreach {name from to} $clock_swaps {
  lappend summary "  $name: $from to $to"
}
