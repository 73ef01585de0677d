# LONE CLOCK WIRES
# The top's own clock branch to the partitions and its balance chains run
# long over the top's nearly empty upper layers, and the platform's
# estimates of them miss extraction: on the tree of a trial run the branch
# reached the partition pins at 293 to 307 ps at SS with extracted wires,
# 347 ps by the placement estimate and 365 ps by the global route's.
#
# After every estimate in the top's tree and global-route stages, the nets
# driven by these buffers are given a pi model and Elmore delays from the
# wire values of settings/trestle.tcl (lone_wire_rc), chosen from the report
# of wire_calibration.tcl. Each load is taken at its Manhattan distance from
# the driver, as the branch is built (up or down first, then across, with no
# shared trunk between loads). Every other net keeps the estimate.
proc lone_clock_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clkbuf_(partition|top_delay)_} [$inst getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc annotate_lone_clock_wires {} {
  global lone_wire_rc
  lassign $lone_wire_rc ohm_per_um farad_per_um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set saved [sta::cmd_scene]
  set count 0
  foreach net [lone_clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] - driver_x driver_y
    set loads {}
    set total 0.0
    set squares 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      set length [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      set load_cap [get_property [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0] capacitance]
      lappend loads [pin_name $iterm] $length [sta::capacitance_ui_sta $load_cap]
      set total [expr {$total + $length}]
      set squares [expr {$squares + $length * $length}]
    }
    if {![llength $loads]} {
      continue
    }
    # SI values, then the command units that the annotation takes.
    set wire_cap [expr {max($farad_per_um * $total, 1e-18)}]
    set pi_res [expr {max($ohm_per_um * ($total > 0 ? $squares / $total : 0.0), 1e-3)}]
    set half [sta::capacitance_sta_ui [expr {$wire_cap / 2}]]
    set resistance [sta::resistance_sta_ui $pi_res]
    foreach scene_name {ss ff} {
      sta::set_cmd_scene [sta::find_scene $scene_name]
      sta::set_pi_model [pin_name $driver] $half $resistance $half
      foreach {load length load_cap} $loads {
        set elmore [expr {max($ohm_per_um * $length * ($farad_per_um * $length / 2 + $load_cap), 1e-15)}]
        sta::set_elmore [pin_name $driver] $load [sta::time_sta_ui $elmore]
      }
    }
    incr count
  }
  sta::set_cmd_scene $saved
  return $count
}

# Every later estimate in the session is followed by the annotation.
proc estimate_lone_wires {} {
  if {[info commands ::flow_estimate_parasitics] ne ""} {
    return
  }
  rename ::estimate_parasitics ::flow_estimate_parasitics
  proc ::estimate_parasitics {args} {
    ::flow_estimate_parasitics {*}$args
    set count [annotate_lone_clock_wires]
    puts "lone clock wires: $count nets annotated"
  }
}

# PARTITION BALANCE
# A partition's registers are clocked at its pin's arrival plus the
# insertion delay of its Liberty view (the tree stage balances the two
# against the mean arrival of the top's own registers).
proc partition_insertion {pin corner} {
  set master [[$pin getInst] getMaster]
  set handle [open [hard_block_view [$master getName] lib $corner]]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"[[$pin getMTerm] getName]\")" $text]
  regexp -start $start {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> delay
  return $delay
}

# Midway between the early and late arrival of the rising edge, as the
# register mean is taken.
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set vertex [lindex [[get_pins $name] vertices] 0]
  foreach {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
    if {[dict exists $corners $corner]} {
      return [sta::time_sta_ui [dict get $corners $corner]]
    }
  }
  error "no clock arrival at $name"
}

proc partition_arrival {pin corner} {
  return [expr {[pin_arrival $pin $corner] + [partition_insertion $pin $corner]}]
}

# The balance as the current estimate gives it, for the stage report.
proc report_partition_balance {report} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ni $::hard_blocks} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        dict lappend groups [[$pin getMTerm] getName] $pin
      }
    }
  }
  set summary [open $report a]
  dict for {port pins} $groups {
    foreach clock [all_clocks] {
      if {[get_property [lindex [get_property $clock sources] 0] name] eq $port} {
        set clock_name [get_property $clock name]
      }
    }
    foreach corner {ss ff} {
      set line [format "%s at %s: top registers %.1f ps;" $clock_name $corner [mean_clock_arrival $clock_name $corner]]
      foreach pin $pins {
        append line [format " %s pin %.1f, with insertion %.1f;" [[$pin getInst] getName] [pin_arrival $pin $corner] [partition_arrival $pin $corner]]
      }
      puts $summary $line
    }
  }
  close $summary
}
