source [file dirname [info script]]/open.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set ::clock_tree_built 1

# DESIGN AND PARASITICS
# The extracted parasitics are read once for each corner. Read once for
# both, the fast corner's hold came out several picoseconds off.
read_libraries
read_db $build_dir/6_final.odb
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
read_mode $mode

set report $build_dir/reports/final_$mode.txt
set paths $build_dir/reports/final_${mode}_paths.txt
set summary [open $report w]
puts $summary "$design_top 6_final, mode $mode, extracted parasitics, propagated clocks"
puts $summary ""

# TIMING
puts $summary [format "%-8s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner {ss ff} {
  puts $summary [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
puts $summary ""

# CLOCKS
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach corner {ss ff} {
    puts $summary [format "clock %s at %s: mean insertion delay %.1f ps" $name $corner [mean_clock_arrival $name $corner]]
  }
}
close $summary
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -include_internal_latency -digits 1 >> $report
}
report_clock_skew -setup -scenes ss -digits 1 >> $report
report_clock_skew -hold -scenes ff -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout cap slew} -digits 1 > $paths
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $paths

# CELLS AND AREA
# Fillers and taps are counted apart from the logic.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
array set flavour {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    set physical_area [expr {$physical_area + $size}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $size}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
      incr flavour($vt)
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $report a]
puts $summary ""
puts $summary "Cells (no fill, taps or macros): $cells"
foreach vt [lsort [array names flavour]] {
  puts $summary [format "Vt %s: %d cells, %.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $cells}]]
}
puts $summary [format "Cell area %.1f um2, macro area %.1f um2, core area %.1f um2" $cell_area $macro_area $core_area]
puts $summary [format "Utilization (cells and macros over the core): %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# ROUTING
set route_report [open $build_dir/reports/5_2_detail_route.txt]
puts $summary [string trim [read $route_report]]
close $route_report
close $summary

puts "report $report"
