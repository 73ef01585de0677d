# TOP TIMING
# What the flat analysis (flat_timing.tcl) and the top's analysis with the
# partitions' views (view_slack.tcl) must do alike for their slacks to
# compare: the registers that the port budgets count from, and the clock
# gates in shift. Each proc raises an error for its caller to report.

# The arrival of the edge at a register's clock pin, midway between early
# and late, or nothing where the edge does not arrive (an infinite time).
proc clock_arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]
      || abs($early) > 1e20 || abs($late) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# PORT REFERENCES
# One line a clock, its name and the register clock pin that its port
# budgets count from. The SDC takes them from port_reference, so the file is
# read before the SDC.
proc read_port_references {file} {
  if {![file readable $file]} {
    error "$file not found"
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  foreach line $lines {
    if {[catch {llength $line} words] || $words != 2 || [llength [get_pins -quiet [lindex $line 1]]] != 1} {
      error "$file: cannot read '$line'"
    }
    set ::port_reference([lindex $line 0]) [lindex $line 1]
  }
  if {![array exists ::port_reference]} {
    error "$file names no register"
  }
}

# Every clock needs its reference, every reference its clock, and each
# reference the clock's rising edge. Returns a line for each clock.
proc port_reference_latencies {file} {
  # OpenSTA crashes on a pin's arrival before anything has built the
  # timing graph, so the design is timed first.
  worst_slack -max
  set clock_names [lmap clock [all_clocks] {get_name $clock}]
  foreach name $clock_names {
    if {![info exists ::port_reference($name)]} {
      error "$file names no register for $name"
    }
  }
  set lines {}
  foreach name [lsort [array names ::port_reference]] {
    if {$name ni $clock_names} {
      error "$file names $name, which the SDC does not create"
    }
    set latency [clock_arrival [get_pins $::port_reference($name)] rise]
    if {$latency eq ""} {
      error "$::port_reference($name) takes no rising edge of $name"
    }
    lappend lines [format "port budgets of %s from %s, latency %.1f ps" $name $::port_reference($name) $latency]
  }
  return $lines
}

# SHIFT MODE
# Register clock pins of each clock, with those that take its rising edge.
proc rising_edge_counts {} {
  set counts {}
  set blocked {}
  foreach clock [all_clocks] {
    set pins [all_registers -clock_pins -clock $clock]
    set rising 0
    foreach pin $pins {
      if {[clock_arrival $pin rise] eq ""} {
        lappend blocked [get_full_name $pin]
      } else {
        incr rising
      }
    }
    lappend counts [get_name $clock] $rising [llength $pins]
  }
  return [list $counts $blocked]
}

proc format_edge_counts {counts} {
  return [join [lmap {name rising total} $counts {format "%s %d of %d" $name $rising $total}] ", "]
}

# The scan enable tree's leaf loads, through its buffers, delay cells and
# the partitions' pins.
proc scan_enable_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      if {[get_property $pin is_hierarchical]} {
        set term [$pin term]
        if {$term ne "NULL" && [$term net] ne "NULL"} {
          lappend next [$term net]
        }
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|HB|INV)} [get_property $cell ref_name]]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $pin
      }
    }
    set nets $next
  }
  return $loads
}

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# which leaves every register behind a gate untimed in shift. The value of
# scan_en is therefore moved from the port to the leaves of its tree, with
# the clock gates' SE left free; the gates then pass the clock as they do in
# shift, and every other load keeps the value that the SDC gives it. Returns
# the lines that report it.
proc free_clock_gate_enables {} {
  lassign [rising_edge_counts] edges_before
  set scan_enable [get_ports scan_en]
  set held {0 {} 1 {}}
  set gates 0
  foreach pin [scan_enable_loads [get_nets scan_en]] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr gates
      continue
    }
    set value [sta::pin_sim_logic_value $pin]
    if {$value ni {0 1}} {
      error "scan_en reaches [get_full_name $pin] at '$value', not at a constant"
    }
    dict lappend held $value $pin
  }
  if {$gates == 0} {
    error "scan_en reaches no clock gate"
  }
  unset_case_analysis $scan_enable
  foreach value {0 1} {
    if {[llength [dict get $held $value]]} {
      set_case_analysis $value [dict get $held $value]
    }
  }

  # Checks
  lassign [rising_edge_counts] edges_after blocked
  if {[llength $blocked]} {
    error "[llength $blocked] register clock pins take no rising edge in shift ([lrange $blocked 0 2])"
  }
  set free {}
  set scan_flops 0
  foreach cell [all_registers -cells] {
    set select ""
    set scan_input 0
    foreach pin [get_pins -of_objects $cell] {
      switch [get_property $pin lib_pin_name] {
        SE {set select $pin}
        SI {set scan_input 1}
      }
    }
    if {$select eq "" || !$scan_input} {
      continue
    }
    incr scan_flops
    if {[sta::pin_sim_logic_value $select] ne "1"} {
      lappend free [get_full_name $select]
    }
  }
  if {[llength $free]} {
    error "[llength $free] of $scan_flops scan flops do not hold SE at 1 ([lrange $free 0 2])"
  }
  return [list "register clock pins with the rising edge: [format_edge_counts $edges_before] before\
    the clock gates' SE was freed, [format_edge_counts $edges_after] after ($gates gates)" \
    "$scan_flops scan flops hold SE at 1"]
}
