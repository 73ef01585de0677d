source [file dirname [info script]]/open.tcl
open_stage 5_1_global_route 0

set report $build_dir/reports/5_2_detail_route.txt
set markers $build_dir/reports/5_2_route_drc.rpt
file delete $report $markers

# ROUTE
# The router stops early once it is clean. A run that still has markers
# after 30 passes is stuck rather than slow, so it ends there and fails. A
# database is kept from a failed run for the markers and the failing area.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_thread_count $route_threads
if {[catch {detailed_route -output_drc $markers -droute_end_iter 30 -verbose 1} message]} {
  write_db $build_dir/5_2_detail_route_failed.odb
  error "detailed route stopped: $message"
}

# CHECKS
set violations 0
if {[file exists $markers]} {
  set handle [open $markers]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set antenna_nets [check_antennas -report_file $build_dir/reports/5_2_antennas.txt]
set routed [design_is_routed -verbose]

set summary [open $report w]
puts $summary "router violations: $violations"
puts $summary "antenna nets: $antenna_nets"
puts $summary "all nets routed: $routed"
close $summary
report_design_area

if {$violations > 0 || $antenna_nets > 0 || !$routed} {
  write_db $build_dir/5_2_detail_route_failed.odb
  error "detailed route is not clean: $violations markers, $antenna_nets antenna nets, routed $routed"
}

save_stage 5_2_detail_route
