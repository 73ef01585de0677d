source [file dirname [info script]]/open.tcl

# PARASITICS
# Extracted in a session of its own, and read once for each corner, so that
# the stage sees the slack that sign-off will read.
exec env EXTRACT_STAGE=5_2_detail_route openroad -exit -no_init -threads 4 \
  [file dirname [info script]]/extract.tcl >& $build_dir/logs/5_3_extract.log

set ::clock_tree_built 1
open_stage 5_2_detail_route
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_2_detail_route.spef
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

# HOLD BY THRESHOLD SWAP
# The last hold misses appear only with extracted wires. Rerouting a routed
# block for a few buffers meant a whole new detailed route, so the cells of
# each failing data path are swapped from LVT to RVT instead, from the
# endpoint back. The flavours share their layout, so no wire changes. A swap
# that leaves a setup miss through the cell is undone.
set hold_margin 2.0
set swaps {}
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $name]} {
    return NULL
  }
  return [$::db findMaster $slower]
}

for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $ends]} {
    break
  }
  # The path objects go stale with the first swap, so each path is read
  # out first.
  set work {}
  foreach path_end $ends {
    set cells {}
    foreach point [get_property $path_end points] {
      set inst [$block findInst [get_full_name [[get_property $point pin] instance]]]
      if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    lappend work [get_property $path_end endpoint] $cells
  }

  set changed 0
  foreach {endpoint cells} $work {
    foreach inst [lreverse $cells] {
      if {[get_property $endpoint slack_min] >= $hold_margin} {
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
  }
  lappend summary "round $round: [llength $ends] endpoints under $hold_margin ps, $changed cells swapped"
  if {!$changed} {
    break
  }
}
lappend summary [slack_summary swapped]
foreach {name from to} $swaps {
  lappend summary "  $name: $from to $to"
}

set handle [open $report w]
puts $handle [join $summary "\n"]
close $handle
save_stage 5_3_route_eco
