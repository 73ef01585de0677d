set checks_dir [file dirname [file normalize [info script]]]
set root [file dirname $checks_dir]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts "FAIL flat_timing: $message"
  exit 1
}

source $checks_dir/top_timing.tcl

# SETTINGS
set corner [setting CORNER slow]
set mode [setting MODE func]
set parasitics [setting PARASITICS spef]
set clocks [setting CLOCKS propagated]
set top_netlist [setting TOP_NETLIST $root/build/trestle/6_final.v]
set partition_netlist [setting PARTITION_NETLIST $root/build/band/6_final.v]
set top_spef [setting TOP_SPEF $root/build/trestle/6_final.spef]
set partition_spef [setting PARTITION_SPEF $root/build/band/6_final.spef]
set report_dir [setting REPORT_DIR $root/build/checks/flat_timing]
set path_count [setting PATH_COUNT 5]
set step [setting STEP check]
set port_reference_file [setting PORT_REFERENCE ""]

if {![dict exists {slow ss fast ff} $corner]} {
  stop "CORNER is $corner, not slow or fast"
}
if {$parasitics ni {spef none}} {
  stop "PARASITICS is $parasitics, not spef or none"
}
if {$clocks ni {propagated ideal}} {
  stop "CLOCKS is $clocks, not propagated or ideal"
}
if {$step ni {reference check}} {
  stop "STEP is $step, not reference or check"
}

source $root/flow/scripts/platform.tcl
source $root/flow/settings/band.tcl
set partition $design_top
set macro_names $macros
source $root/flow/settings/trestle.tcl
set top $design_top
set top_macros $macros
lappend macro_names {*}$macros
set constraints $root/flow/constraints/${top}_$mode.sdc

set inputs [list $top_netlist $partition_netlist $constraints]
if {$parasitics eq "spef"} {
  lappend inputs $top_spef $partition_spef
}
if {$step eq "check" && $port_reference_file ne ""} {
  lappend inputs $port_reference_file
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "$file not found"
  }
}
file mkdir $report_dir
set report $report_dir/flat_timing_${mode}_$corner.txt
set flat_name $report_dir/${top}_flat_${mode}_$corner
sta::set_thread_count 2

# LIBRARIES
# The partitions are linked from their netlist, so their abstract views are
# not read.
foreach lib [stdcell_libs [dict get {slow ss fast ff} $corner] {LVT RVT SLVT}] {
  read_liberty $lib
}
foreach name [lsort -unique $macro_names] {
  read_liberty [macro_lib $name]
}

# NETLISTS
# The partition's netlist has a scalar port for every bus bit (\dump_data[3]),
# while the top connects each bus whole. A copy of the top's netlist connects
# the partitions bit by bit.
proc split_bits {block} {
  set result ""
  set position 0
  while {[regexp -start $position -indices {\.(\w+)\(\{([^\}]*)\}\)} $block match port bits]} {
    append result [string range $block $position [expr {[lindex $match 0] - 1}]]
    set name [string range $block {*}$port]
    set members [split [string range $block {*}$bits] ","]
    set index [llength $members]
    set connections {}
    foreach member $members {
      incr index -1
      lappend connections ".\\$name\[$index\] ([string trim $member] )"
    }
    append result [join $connections ",\n    "]
    set position [expr {[lindex $match 1] + 1}]
  }
  append result [string range $block $position end]
  return $result
}

# Each copy must connect exactly the partition's ports, because the link
# would leave a missing or misnamed port open with no more than a warning.
set handle [open $partition_netlist]
set ports {}
set bit_count 0
foreach {whole range name} [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(\[[^\]]*\]\s*)?\\?(\S+?)\s*;} [read $handle]] {
  lappend ports $name
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    incr bit_count [expr {abs($high - $low) + 1}]
  } else {
    incr bit_count
  }
}
close $handle
set ports [lsort -unique $ports]
if {[llength $ports] == 0} {
  stop "$partition_netlist declares no port"
}

# A final netlist declares bus ports (input [2:0] adc_i), a placed view one
# scalar a bit; only the second needs the top's buses split.
set scalar_bits [expr {[llength [lsearch -all -glob $ports {*\[*}]] > 0}]

set handle [open $top_netlist]
set text [read $handle]
close $handle
set flat ""
set position 0
set copies {}
while {[regexp -start $position -indices -line "^\\s*$partition\\s+(\\S+)\\s*\\(" $text match instance]} {
  set end [string first ");" $text [lindex $match 1]]
  set copy [string range $text {*}$instance]
  set block [string range $text [lindex $match 0] $end]
  if {$scalar_bits} {
    set block [split_bits $block]
  }
  set connected {}
  foreach {whole name} [regexp -all -inline {\.\\?(\S+?)\s*\(} $block] {
    lappend connected $name
  }
  set connected [lsort -unique $connected]
  if {$connected ne $ports} {
    set unknown [lmap name $connected {expr {$name in $ports ? [continue] : $name}}]
    set open [lmap name $ports {expr {$name in $connected ? [continue] : $name}}]
    stop "$copy connects pins that $partition lacks ([lrange $unknown 0 3]) and leaves ports open ([lrange $open 0 3])"
  }
  lappend copies $copy
  append flat [string range $text $position [expr {[lindex $match 0] - 1}]]
  append flat $block
  set position [expr {$end + 1}]
}
append flat [string range $text $position end]
if {[llength $copies] == 0} {
  stop "$top_netlist instantiates no $partition"
}
set handle [open $flat_name.v w]
puts -nonewline $handle $flat
close $handle
unset text flat

read_verilog $partition_netlist
read_verilog $flat_name.v
if {![link_design $top]} {
  stop "$top does not link"
}
foreach copy $copies {
  if {[llength [get_pins $copy/*]] != $bit_count} {
    stop "$copy links [llength [get_pins $copy/*]] of $bit_count port bits"
  }
}

# PARASITICS
# The top's SPEF names a partition's bus pins as bus bits (u_band0:dump_data[3]),
# which the bit-by-bit link does not know, so a copy names them as escaped
# scalars as the partition's own SPEF does. A copy may also go by its number
# in the name map.
if {$parasitics eq "spef" && !$scalar_bits} {
  read_spef $top_spef
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
} elseif {$parasitics eq "spef"} {
  set handle [open $top_spef]
  set text [read $handle]
  close $handle
  set names $copies
  foreach {whole number} [regexp -all -inline -line "^\\*(\\d+)\\s+(?:[join $copies |])\$" $text] {
    lappend names "\\*$number"
  }
  set pattern "(^|\\s)([join $names |]):(\\w+)\\\[(\\d+)\\\]"
  set renamed [regsub -all -line $pattern $text {\1\2:\3\\[\4\\]} text]
  if {$renamed == 0} {
    stop "$top_spef names no pin of [join $copies {, }]"
  }
  set handle [open $flat_name.spef w]
  puts -nonewline $handle $text
  close $handle
  unset text

  read_spef $flat_name.spef
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
}

# PORT REFERENCES
# The SDC counts a clock's port budgets from the register nearest the mean
# arrival of the registers that the session sees, which here would include
# the partitions'. The reference step names the top's own register in a
# file, and the SDC takes it from port_reference. Without PORT_REFERENCE
# the budgets count from every register.
if {$step eq "check" && $port_reference_file ne "" && [catch {read_port_references $port_reference_file} message]} {
  stop $message
}

# CONSTRAINTS
# The top's constraints time the whole hierarchy. Port budgets count from the
# built tree's mean arrival, so the tree is declared before they are read.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $constraints} message]} {
  stop "$constraints: $message"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# SHIFT MODE
if {$mode eq "shift"} {
  if {[catch {free_clock_gate_enables} shift_lines]} {
    stop $shift_lines
  }
  puts [join $shift_lines "\n"]
}

# REFERENCE STEP
# For each clock, the mean latency of the top's own registers on their
# active edge, the partitions' and the memories' left out as the top's
# analysis with their views leaves them, and the register nearest it among
# those on the rising edge.
if {$step eq "reference"} {
  set output $report_dir/port_reference_${mode}_$corner.txt
  file delete $output
  set entries {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latencies {}
    set rising {}
    set unclocked 0
    foreach edge {rise fall} {
      set edge_time [sta::time_sta_ui [$clock time $edge]]
      foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
        set pin_name [get_full_name $pin]
        if {[regexp "^([join $copies |])/" $pin_name]
            || [get_property [get_cells -of_objects $pin] ref_name] in $top_macros} {
          continue
        }
        set arrival [clock_arrival $pin $edge]
        if {$arrival eq ""} {
          incr unclocked
          continue
        }
        set latency [expr {$arrival - $edge_time}]
        lappend latencies $latency
        if {$edge eq "rise"} {
          lappend rising [list $pin_name $latency]
        }
      }
    }
    if {![llength $rising]} {
      stop "$name clocks no register of the top on its rising edge"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set ranked [lmap entry [lsort -index 0 $rising] {list [expr {abs([lindex $entry 1] - $mean)}] {*}$entry}]
    lassign [lindex [lsort -real -index 0 $ranked] 0] offset pin_name latency
    lappend entries [list $name $pin_name]
    puts [format "%s: mean latency %.1f ps over %d registers of the top (%d more without the edge), reference %s at %.1f ps" \
      $name $mean [llength $latencies] $unclocked $pin_name $latency]
  }
  set handle [open $output w]
  puts $handle [join $entries "\n"]
  close $handle
  puts "flat_timing reference $mode $corner: [llength $entries] clocks ($output)"
  exit 0
}

# Every clock needs its reference, and every reference its clock.
set reference_lines {}
if {[array exists ::port_reference] && [catch {port_reference_latencies $port_reference_file} reference_lines]} {
  stop $reference_lines
}

# SUMMARY
set setup [worst_slack -max]
set hold [worst_slack -min]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  stop "no constrained path: setup slack '$setup', hold slack '$hold'"
}

set handle [open $report w]
puts $handle "$top with [llength $copies] copies of $partition, mode $mode, corner $corner"
puts $handle "top netlist $top_netlist"
puts $handle "partition netlist $partition_netlist"
if {$parasitics eq "spef"} {
  puts $handle "parasitics $top_spef, and $partition_spef for each copy"
} else {
  puts $handle "no parasitics"
}
puts $handle "clocks $clocks"
if {$mode eq "shift"} {
  puts $handle [join $shift_lines "\n"]
}
if {[array exists ::port_reference]} {
  puts $handle [join $reference_lines "\n"]
} else {
  puts $handle "port budgets from the mean arrival of every register, the partitions' included"
}
puts $handle ""
puts $handle [format "worst setup slack %.1f ps, total %.1f ps" $setup [total_negative_slack -max]]
puts $handle [format "worst hold slack %.1f ps, total %.1f ps" $hold [total_negative_slack -min]]
close $handle

# A net left without parasitics would time optimistically. An output that
# drives no load (the tree's dummy loads, the spare cells) has no wire to
# annotate and is counted apart.
if {$parasitics eq "spef"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    stop "no parasitic annotation report"
  }
  set unloaded 0
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      set net ""
    }
    if {[llength $pin] && ![llength $net]} {
      incr unloaded
    } else {
      lappend missing $name
    }
  }
  set handle [open $report a]
  puts $handle "$listed drivers without parasitics: $unloaded drive no load, [llength $missing] do"
  foreach name [lrange $missing 0 19] {
    puts $handle "  $name"
  }
  close $handle
  if {$unloaded + [llength $missing] != $listed} {
    stop "the annotation report lists [expr {$unloaded + [llength $missing]}] drivers, not $listed"
  }
  if {[llength $missing]} {
    stop "[llength $missing] drivers with loads have no parasitics (see $report)"
  }
}

# BOUNDARY PATHS
# Each copy's ports are taken apart by direction, and the worst path through
# each side is listed. A side that no path crosses means a broken link.
set boundary {}
set rows {}
foreach copy $copies {
  foreach direction {input output} {
    set pins {}
    foreach pin [get_pins $copy/* -filter "direction == $direction"] {
      if {![string match clk_* [get_property $pin lib_pin_name]]} {
        lappend pins $pin
      }
    }
    lappend boundary {*}$pins
    foreach check {max min} {
      set path [lindex [find_timing_paths -through $pins -path_delay $check -group_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        stop "no $check path crosses the ${direction}s of $copy"
      }
      lappend rows [list $copy $direction [dict get {max setup min hold} $check] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}

set handle [open $report a]
puts $handle ""
puts $handle "Worst paths across each partition boundary (ps):"
puts $handle [format "%-9s %-7s %-6s %9s  %s" copy side check slack "startpoint -> endpoint"]
foreach row $rows {
  lassign $row copy direction check slack from to
  puts $handle [format "%-9s %-7s %-6s %9.1f  %s -> %s" $copy $direction $check $slack $from $to]
}
close $handle

foreach check {max min} {
  report_checks -through $boundary -path_delay $check -group_path_count $path_count \
    -fields {slew cap fanout} -digits 1 >> $report
}
foreach check {max min} {
  report_checks -path_delay $check -group_path_count $path_count -format end -digits 1 >> $report
}

# CROSSING LIST
# For the top's route ECO: each path across a partition's pins under
# CROSSING_MARGIN, one line each, with the top's own cells on it.
set crossing_list [setting CROSSING_LIST ""]
if {$crossing_list ne ""} {
  set crossing_margin [setting CROSSING_MARGIN 0]
  set handle [open $crossing_list w]
  foreach check {min max} {
    foreach path [find_timing_paths -through $boundary -path_delay $check -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $crossing_margin] {
      set cells {}
      foreach point [get_property $path points] {
        set inst [[get_property $point pin] instance]
        if {$inst eq "NULL"} {
          continue
        }
        set name [get_full_name $inst]
        set inside [expr {$name eq ""}]
        foreach copy $copies {
          if {[string match $copy/* $name]} {
            set inside 1
          }
        }
        if {$inside} {
          continue
        }
        if {[lsearch -exact $cells $name] < 0} {
          lappend cells $name
        }
      }
      puts $handle [list [dict get {min hold max setup} $check] [format %.1f [get_property $path slack]] \
        [get_full_name [get_property $path endpoint]] $cells]
    }
  }
  close $handle
}

# BOUNDARY SLACKS
# For the comparison with the views (checks/boundary_table.py): the worst
# setup and hold slack through each partition pin, taken at the leaf pins on
# the port's net inside the copy (its input buffer or its output driver).
set boundary_slacks [setting BOUNDARY_SLACKS ""]
if {$boundary_slacks ne ""} {
  set handle [open $boundary_slacks w]
  foreach copy $copies {
    foreach pin [get_pins $copy/*] {
      set port [get_property $pin lib_pin_name]
      if {[string match clk_* $port]} {
        continue
      }
      set direction [get_property $pin direction]
      set term [$pin term]
      set inner_net [expr {$term eq "NULL" ? "" : [$term net]}]
      set leaves {}
      foreach leaf [expr {$inner_net eq "" || $inner_net eq "NULL" ? {} : [get_pins -quiet -of_objects $inner_net]}] {
        if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $direction} {
          lappend leaves $leaf
        }
      }
      set pin_setup 1e30
      set pin_hold 1e30
      foreach leaf $leaves {
        foreach kind {pin_setup pin_hold} property {slack_max slack_min} {
          set value [get_property $leaf $property]
          if {[string is double -strict $value] && $value < [set $kind]} {
            set $kind $value
          }
        }
      }
      puts $handle [list [get_full_name $pin] $direction $pin_setup $pin_hold [llength $leaves]]
    }
  }
  close $handle
}

# VERDICT
set handle [open $report]
set lines [llength [split [read $handle] "\n"]]
close $handle
if {$lines < 20} {
  stop "$report holds only $lines lines"
}
set crossing_setup [tcl::mathfunc::min {*}[lmap row $rows {expr {[lindex $row 2] eq "setup" ? [lindex $row 3] : 1e9}}]]
set crossing_hold [tcl::mathfunc::min {*}[lmap row $rows {expr {[lindex $row 2] eq "hold" ? [lindex $row 3] : 1e9}}]]
set summary [format "%s %s: setup %.1f ps, hold %.1f ps; across partitions setup %.1f ps, hold %.1f ps (%s)" \
  $mode $corner $setup $hold $crossing_setup $crossing_hold $report]
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat_timing $summary"
  exit 1
}
puts "PASS flat_timing $summary"
exit 0
