source [file dirname [info script]]/open.tcl
# Every slack query would repeat that clk_core and clk_ring share no period.
suppress_message STA 1010
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# INPUTS
if {![info exists ::env(HOLD_REPORT)]} {
  error "hold classes: HOLD_REPORT names no output file"
}
# The build folders may be links, which normalize resolves only inside a
# path, so each folder is given a last name to resolve it fully.
proc real_folder {path} {
  return [file dirname [file normalize [file join $path probe]]]
}

set report_file [file join [real_folder [file dirname $::env(HOLD_REPORT)]] [file tail $::env(HOLD_REPORT)]]
foreach folder [list $build_dir [file join $flow_dir .. build]] {
  set folder [real_folder $folder]
  if {[string first $folder/ $report_file] == 0} {
    error "hold classes: $report_file lies in $folder, which stays read only"
  }
}
foreach stage {3_place 4_cts} {
  if {![file readable $build_dir/$stage.odb]} {
    error "hold classes: no database $build_dir/$stage.odb"
  }
}

# BUFFERS OF HOLD REPAIR
# Hold repair names its buffers holdN. Only those that the tree stage added
# count, so the names are compared with the placed database.
set placed [odb::dbDatabase_create]
odb::read_db $placed $build_dir/3_place.odb
set earlier [dict create]
foreach inst [[[$placed getChip] getBlock] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set earlier [$inst getName] 1
  }
}
odb::dbDatabase_destroy $placed

read_libraries
read_db $build_dir/4_cts.odb
set block [ord::get_db_block]
set hold_buffers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^hold[0-9]+$} $name] && ![dict exists $earlier $name]} {
    dict set hold_buffers $name $inst
  }
}
if {[dict size $hold_buffers] == 0} {
  error "hold classes: $build_dir/4_cts.odb has no buffer of hold repair"
}

# TIMING AS HOLD REPAIR SAW IT
# Clock wires take M5's values, as in the tree stage. With the platform's
# default the partition read 50 ps less hold slack than the stage did.
set_wire_parasitics
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_mode func
free_scan_enable
if {[llength $hard_blocks]} {
  source $flow_dir/scripts/top_wires.tcl
  estimate_lone_wires
}
estimate_parasitics -placement

# NETLIST WALKS
proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "hold classes: [$inst getName] has no input"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "hold classes: [$inst getName] has no output"
}

# ENDPOINTS
# Loads are followed through hold buffers and logic down to register, latch,
# clock gate, macro and port pins.
proc is_endpoint_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [regexp {^(DLL|DHL|ICG)} [$master getName]]}]
}

proc endpoints_below {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_endpoint_cell $inst]} {
      lappend found $iterm
    } elseif {$depth < 8} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend found {*}[endpoints_below [$pin getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc endpoint_name {object} {
  if {[string match *dbBTerm* $object]} {
    return [$object getName]
  }
  return [pin_name $object]
}

# The source of a chain is found back through buffers and inverters: a data
# input port (a link path, because its hold is set by the port's budget), a
# partition's output pin at the top, or any other driver.
proc chain_source {net} {
  global hard_blocks
  set start [$net getName]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] in $hard_blocks} {
      return [list partition [pin_name $driver]]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[input_iterm $inst] getNet]
  }
  return [list net $start]
}

proc endpoint_class {object port} {
  global macros hard_blocks
  if {$port ne ""} {
    return link
  }
  if {[string match *dbBTerm* $object]} {
    return other
  }
  set master [[$object getInst] getMaster]
  if {[$master getName] in $macros} {
    return memory
  }
  if {[$master getName] in $hard_blocks} {
    return link
  }
  if {[[$object getMTerm] getName] eq "SI"} {
    return scan
  }
  return other
}

proc hold_slack {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "hold classes: timing finds no pin $name"
  }
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

proc port_slack {name} {
  set slack [get_property [get_ports $name] slack_min]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# Bus bits are grouped under their bus name.
proc bit_group {name} {
  return [regsub -all {\\?\[[0-9]+\\?\]} $name {[*]}]
}

# ATTRIBUTION
# Each buffer counts once, for the load below it whose hold slack is nearest
# to the slack at the buffer's output, that is the endpoint of the worst hold
# path through the buffer. That endpoint set the length of the chain, and the
# other loads below the buffer needed less delay.
set class_names {scan link memory other}
foreach class $class_names {
  set count($class) 0
  set mixed($class) 0
  set from_partition($class) 0
}
foreach class $class_names {
  set groups($class) [dict create]
}
set untimed 0
dict for {name inst} $hold_buffers {
  set output [output_iterm $inst]
  set through [hold_slack [pin_name $output]]
  if {$through >= 1e30} {
    incr untimed
  }
  set net [[input_iterm $inst] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" && [dict exists $hold_buffers [[$driver getInst] getName]]} {
    set net [[input_iterm [$driver getInst]] getNet]
  }
  lassign [chain_source $net] source_kind source
  set port [expr {$source_kind eq "port" ? $source : ""}]
  set best ""
  set best_gap 1e30
  set classes {}
  foreach object [endpoints_below [$output getNet] 0] {
    set key [endpoint_name $object]
    set slack [expr {[string match *dbBTerm* $object] ? [port_slack $key] : [hold_slack $key]}]
    lappend classes [endpoint_class $object $port]
    set gap [expr {abs($slack - $through)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best [list $object $key $slack]
    }
  }
  if {$best eq ""} {
    error "hold classes: $name drives no endpoint"
  }
  lassign $best object key slack
  set class [endpoint_class $object $port]
  incr count($class)
  if {[llength [lsort -unique $classes]] > 1} {
    incr mixed($class)
  }
  if {$source_kind eq "partition"} {
    incr from_partition($class)
  }
  dict lappend groups($class) [bit_group $key] [list $key [bit_group $source] $slack]
}

# REPORT
set total [dict size $hold_buffers]
set report [open $report_file w]
puts $report "Hold buffers of the tree stage, $design_top ($build_dir/4_cts.odb)"
puts $report ""
puts $report [format "%-10s %8s %7s %8s %10s" class buffers share mixed partition]
foreach class $class_names {
  puts $report [format "%-10s %8d %6.1f%% %8d %10d" $class $count($class) [expr {100.0 * $count($class) / $total}] $mixed($class) $from_partition($class)]
}
puts $report [format "%-10s %8d %6.1f%%" total $total 100.0]
if {$untimed} {
  puts $report "$untimed buffers are on no timed hold path and count for their first load."
}
puts $report ""
puts $report "A buffer counts for the endpoint of the worst hold path through its output."
puts $report "Mixed: buffers of the class whose loads also reach endpoints of another class."
puts $report "Partition: buffers of the class on paths from a partition's output pin."

foreach class $class_names {
  set rows {}
  dict for {group entries} $groups($class) {
    set pins [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    set sources {}
    foreach entry $entries {
      dict incr sources [lindex $entry 1]
    }
    lassign [lsort -stride 2 -index 1 -integer -decreasing $sources] source uses
    if {$uses == 1 && [dict size $sources] > 1} {
      set source "[dict size $sources] sources, one each"
    }
    set worst [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 2}]]
    lappend rows [list $group [llength $entries] [llength $pins] $worst $source]
  }
  puts $report ""
  puts $report "Top endpoint groups, $class ([llength $rows] groups)"
  puts $report [format "%8s %9s %9s  %-48s %s" buffers endpoints "slack ps" endpoints "main source"]
  foreach row [lrange [lsort -integer -decreasing -index 1 [lsort -index 0 $rows]] 0 9] {
    lassign $row group buffers pins worst source
    puts $report [format "%8d %9d %9.1f  %-48s %s" $buffers $pins $worst $group $source]
  }
}
close $report
puts "hold classes: $total buffers, written to $report_file"
