source [file dirname [file dirname [file normalize [info script]]]]/flow/scripts/open.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)

# DESIGN
# One corner a session and the clocks without a driving cell, as the timing
# views are written (abstract.tcl), and scan enable free as there.
foreach lib [stdcell_libs $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
foreach name $macros {
  read_liberty [macro_lib $name]
}
foreach name $hard_blocks {
  read_liberty [hard_block_view $name lib $corner]
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# The port budgets count from the mean clock arrival at the partition's
# registers, and that reference latency takes the derates too, though a view
# leaves it to the top. A copy of the constraints counts them from the ideal
# clock edge, so that the figures change only inside the partition.
set handle [open $flow_dir/constraints/${design_top}_$mode.sdc]
set lines {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^set_driving_cell .*clk_} $line]} {
    lappend lines [string map [list "\{*\}\$core" "-clock clk_core" "\{*\}\$ring" "-clock clk_ring" "\{*\}\$nav" "-clock clk_nav"] $line]
  }
}
close $handle
set copy [file rootname $report].sdc
set handle [open $copy w]
puts $handle [join $lines "\n"]
close $handle
read_sdc $copy
unset_case_analysis [get_ports scan_en]

# FIGURES
# Inputs: the worst setup and hold slack of the paths from the port, whose
# change is the change of the check that a view puts on the pin. Outputs: the
# latest and earliest arrival, the clock-to-output delays.
set inputs {}
foreach port [all_inputs -no_clocks] {
  lappend inputs [get_full_name $port] $port
}
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}
set inputs [lsort -stride 2 -index 0 $inputs]
set outputs [lsort $outputs]

proc figures {} {
  global inputs outputs
  set result {}
  foreach {name port} $inputs {
    dict set result $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  sta::worst_slack_cmd max
  foreach name $outputs {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set late [sta::vertex_worst_arrival_path $vertex max]
    set early [sta::vertex_worst_arrival_path $vertex min]
    if {$late eq "NULL" || $early eq "NULL"} {
      dict set result $name {INF INF}
      continue
    }
    dict set result $name [list [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$early arrival]]]
  }
  return $result
}

set with [figures]
unset_timing_derate
set without [figures]

# VIEW
# A view holds one clock-to-output table for each output, the late one
# without the derates, and the top reads it for early paths too. Each table
# is taken at the constraints' output load.
set view_file $build_dir/${design_top}_[dict get {ss slow ff fast} $corner].lib
if {[info exists ::env(VIEW_FILE)]} {
  set view_file $::env(VIEW_FILE)
}
set handle [open $view_file]
set view_text [read $handle]
close $handle
if {![regexp {set_load\s+([0-9.]+)\s+\[all_outputs\]} [join $lines "\n"] -> output_load]} {
  error "the constraints of mode $mode set no output load"
}

proc table_value {index values load} {
  set index [split [string map {" " ""} $index] ","]
  set values [split [string map {" " ""} $values] ","]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc view_arc {name} {
  global view_text output_load
  set start [string first "pin(\"$name\")" $view_text]
  if {$start < 0} {
    error "$name has no pin in the view"
  }
  set end [string first "    pin(" $view_text [expr {$start + 1}]]
  set block [string range $view_text $start [expr {$end < 0 ? "end" : $end - 1}]]
  set arcs {}
  foreach {whole body} [regexp -all -inline {timing_type : rising_edge;(.*?)\n      \}} $block] {
    foreach edge {cell_rise cell_fall} {
      set pattern [string map [list EDGE $edge] {EDGE\(template_1\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}]
      if {[regexp $pattern $body -> index values]} {
        lappend arcs [table_value $index $values $output_load]
      }
    }
  }
  return $arcs
}

# TABLE
# Values in ps. For an input, the check is stricter with the derates by the
# drop of its slack. For an output, the earliest arrival with the derates is
# given as a share of the view's smallest clock-to-output delay, and the
# latest as a share of its largest. Chain outputs leave through a lockup
# latch on the falling edge and are left to the flat analysis.
set handle [open $report w]
puts $handle "# $design_top 6_final, mode $mode, corner $corner, extracted parasitics, view [file tail $view_file] at $output_load fF"
puts $handle [format "%-28s %-6s %9s %9s %7s %9s %9s %7s %7s" port dir setup_d setup_v delta hold_d hold_v delta ratio]
set worst [dict create input_setup 0.0 input_hold 0.0 output_late 0.0 output_early 10.0]
foreach {name port} $inputs {
  lassign [dict get $with $name] setup_with hold_with
  lassign [dict get $without $name] setup_without hold_without
  set row [format "%-28s %-6s" $name input]
  foreach kind {setup hold} derated [list $setup_with $hold_with] plain [list $setup_without $hold_without] {
    if {![string is double -strict $derated] || abs($derated) > 1e20} {
      append row [format " %9s %9s %7s" - - -]
      continue
    }
    set delta [expr {$plain - $derated}]
    append row [format " %9.1f %9.1f %7.1f" $derated $plain $delta]
    if {$delta > [dict get $worst input_$kind]} {
      dict set worst input_$kind $delta
    }
  }
  puts $handle $row
}
foreach name $outputs {
  lassign [dict get $with $name] late_with early_with
  set arcs [view_arc $name]
  if {[string match scan_out* $name]} {
    puts $handle [format "%-28s %-6s %9s" $name output "chain output"]
    continue
  }
  if {![string is double -strict $late_with] || ![llength $arcs]} {
    error "$name: no arrival or no clock-to-output arc in the view"
  }
  set view_late [tcl::mathfunc::max {*}$arcs]
  set view_early [tcl::mathfunc::min {*}$arcs]
  set late_ratio [expr {$late_with / $view_late}]
  set early_ratio [expr {$early_with / $view_early}]
  puts $handle [format "%-28s %-6s %9.1f %9.1f %7.3f %9.1f %9.1f %7s %7.3f" $name output \
    $late_with $view_late $late_ratio $early_with $view_early "" $early_ratio]
  if {$late_ratio > [dict get $worst output_late]} {
    dict set worst output_late $late_ratio
  }
  if {$early_ratio < [dict get $worst output_early]} {
    dict set worst output_early $early_ratio
  }
}
puts $handle [format "largest input setup difference: %.1f ps" [dict get $worst input_setup]]
puts $handle [format "largest input hold difference: %.1f ps" [dict get $worst input_hold]]
puts $handle [format "largest output late ratio: %.3f" [dict get $worst output_late]]
puts $handle [format "smallest output early ratio: %.3f" [dict get $worst output_early]]
close $handle

# MARGIN
# The figures must stay within the margin that the top's constraints give
# the views, and the late ratio within the top's late cell derate. The top's
# own hand-off views are measured for the chip's analysis, with no margin to
# meet here.
if {![info exists ::env(MARGINS)]} {
  puts "view_margin [file tail $build_dir] $mode $corner: [format "input setup %.1f ps, input hold %.1f ps, output early %.3f, output late %.3f" \
    [dict get $worst input_setup] [dict get $worst input_hold] [dict get $worst output_early] [dict get $worst output_late]]"
  exit 0
}
set handle [open $::env(MARGINS)]
set margins [read $handle]
close $handle
foreach {name pattern} {
  setup {set view_setup_margin\s+([0-9.]+)}
  hold {set view_hold_margin\s+([0-9.]+)}
  early {set view_early_derate\s+([0-9.]+)}
  late {\nset_timing_derate -late ([0-9.]+) -cell_delay\n}
} {
  if {![regexp $pattern $margins -> value]} {
    puts "FAIL view_margin: $::env(MARGINS) sets no $name margin"
    exit 1
  }
  set given($name) $value
}
set failures {}
if {[dict get $worst input_setup] > $given(setup)} {
  lappend failures [format "input setup %.1f ps over %s" [dict get $worst input_setup] $given(setup)]
}
if {[dict get $worst input_hold] > $given(hold)} {
  lappend failures [format "input hold %.1f ps over %s" [dict get $worst input_hold] $given(hold)]
}
if {[dict get $worst output_early] < $given(early)} {
  lappend failures [format "output early ratio %.3f under %s" [dict get $worst output_early] $given(early)]
}
if {[dict get $worst output_late] > $given(late)} {
  lappend failures [format "output late ratio %.3f over %s" [dict get $worst output_late] $given(late)]
}
set summary [format "input setup %.1f ps, input hold %.1f ps, output early %.3f, output late %.3f" \
  [dict get $worst input_setup] [dict get $worst input_hold] [dict get $worst output_early] [dict get $worst output_late]]
if {[llength $failures]} {
  puts "FAIL view_margin [file tail $build_dir] $mode $corner: [join $failures {, }] ($summary)"
  exit 1
}
puts "PASS view_margin [file tail $build_dir] $mode $corner: $summary, within the margins of [file tail $::env(MARGINS)]"
