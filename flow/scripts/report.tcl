source [file dirname [info script]]/open.tcl

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set source [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "3_place"}]
read_libraries
read_db $build_dir/$source.odb
set_wire_parasitics
read_mode $mode
estimate_parasitics -placement

set report $build_dir/reports/${source}_$mode.txt
set paths $build_dir/reports/${source}_${mode}_paths.txt
set summary [open $report w]
puts $summary "$design_top $source, mode $mode, placement parasitics, ideal clocks"
close $summary

# TIMING
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -scenes ff -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {fanout} -digits 1 > $paths

# Inputs without an input delay are not asked for, since the top's
# asynchronous resets are bounded by set_max_delay alone.
tee -variable setup {check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set summary [open $report a]
puts $summary $setup
close $summary

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # CELLS
  set count(logic) 0
  set count(flop) 0
  set count(scan) 0
  set count(tap) 0
  set count(macro) 0
  set area(cells) 0.0
  set area(macros) 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr count(macro)
      set area(macros) [expr {$area(macros) + $size}]
      continue
    }
    set area(cells) [expr {$area(cells) + $size}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr count(tap)
      continue
    }
    incr count(logic)
    if {[regexp {^SDF} $name]} {
      incr count(scan)
    } elseif {[regexp {^(DFF|ASYNC_DFF)} $name]} {
      incr count(flop)
    }
    regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt
    incr flavour($vt)
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set summary [open $report a]
  puts $summary ""
  puts $summary "Cells (no taps or macros): $count(logic)"
  puts $summary "Scan flops: $count(scan), flops without scan: $count(flop)"
  puts $summary "Taps: $count(tap), macros: $count(macro)"
  puts $summary [format "Cell area: %.1f um2, macro area: %.1f um2, core area: %.1f um2" $area(cells) $area(macros) $core_area]
  puts $summary [format "Utilization: %.1f%%" [expr {100.0 * ($area(cells) + $area(macros)) / $core_area}]]
  foreach vt [lsort [array names flavour]] {
    puts $summary [format "Vt %s: %d cells, %.1f%%" $vt $flavour($vt) [expr {100.0 * $flavour($vt) / $count(logic)}]]
  }
  close $summary

  # ROUTABILITY
  # A global route in this session only, for its overflow estimate.
  tee -file $build_dir/reports/${source}_congestion.txt -quiet {global_route -allow_congestion -verbose}
  set summary [open $report a]
  set routing [open $build_dir/reports/${source}_congestion.txt]
  foreach line [split [read $routing] "\n"] {
    if {[regexp {^(Layer|M[0-9]|Total)} $line]} {
      puts $summary $line
    }
  }
  close $routing
  close $summary
}

puts "report $report"

# In shift mode OpenSTA passes no edge through a clock gate whose test enable
# is held at 1, so the registers behind the gates read as unclocked there.
# Only the functional mode's findings stop the flow.
if {$mode eq "func" && [string trim $setup] ne ""} {
  error "check_setup found unconstrained or unclocked timing in mode $mode"
}
