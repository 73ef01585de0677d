source [file dirname [file dirname [file normalize [info script]]]]/flow/scripts/open.tcl

read_db $::env(BASE_DIR)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report $build_dir/reports/eco_patch.txt
set net_list $build_dir/reports/eco_nets.txt
file delete $report $net_list
set log {}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -start_incremental

# LOOKUP
# Registers are found by their RTL names, which synthesis keeps in front of
# the cell type, and spares by the names of the spare stage.
proc plain_name {name} {
  return [string map {"\\\[" "\[" "\\\]" "\]"} $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
    continue
  }
  set name [plain_name [$inst getName]]
  set dollar [string first "\$" $name]
  if {$dollar > 0} {
    dict set registers [string range $name 0 [expr {$dollar - 1}]] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc register_output {name} {
  return [pin_net [register $name] QN]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] + [$box getDX] / 2}] [expr {[$box yMin] + [$box getDY] / 2}]]
}

proc distance {inst x y} {
  lassign [centre $inst] cx cy
  return [expr {abs($cx - $x) + abs($cy - $y)}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# A register's output may reach the logic through repair buffers. Of the
# net and its buffered copies, the one with a load nearest to the new logic
# is taken, so that the added branch stays short.
proc nearest_copy {net x y} {
  set best $net
  set best_distance 1e18
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set far [distance $inst $x $y]
      if {$far < $best_distance} {
        set best $current
        set best_distance $far
      }
      if {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $best
}

# Tie inputs in the fan-in cone of a register's D pin, through logic and
# buffers but not through other registers.
proc tied_inputs {inst depth} {
  set found {}
  set queue [list [list $inst D $depth]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item cell pin level
    set net [pin_net $cell $pin]
    set source [driver $net]
    if {$source eq "NULL"} {
      continue
    }
    set source_inst [$source getInst]
    set master [[$source_inst getMaster] getName]
    if {[string match TIE* $master]} {
      lappend found [list $cell $pin]
      continue
    }
    if {$level == 0 || [[$source_inst getMaster] findMTerm CLK] ne "NULL"} {
      continue
    }
    foreach iterm [$source_inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [list $source_inst [[$iterm getMTerm] getName] [expr {$level - 1}]]
      }
    }
  }
  return $found
}

# SPARES
# A spare is free while every input sits on its region's tie nets.
set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_\d+$} [$inst getName]]} {
    lappend spares $inst
  }
}
set taken {}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_\d+_\d+_(low|high|flop_low)$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

# OUTPUT ACCESS
# A spare's output has no via yet, and in a dense stretch of the routed base
# the M2 tracks over it and beside them may all be taken, some by the
# group's own tie nets, whose runs the route keeps. The route then finds no
# place for the via (spare_4_0_10/Y in band_route_5). A spare whose output
# has no track clear of M2 near it, with both neighbouring tracks clear over
# the pin, is passed over while a clear one is free.
set m2_layer [[ord::get_db_tech] findLayer M2]
set m2_rows [dict create]
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [$shape getTechLayer] eq $m2_layer} {
        dict lappend m2_rows [expr {([$shape yMin] + [$shape yMax]) / 2}] [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}
set m2_tracks [[$block findTrackGrid $m2_layer] getGridY]
set m2_pitch [expr {[lindex $m2_tracks 1] - [lindex $m2_tracks 0]}]

proc row_free {y low high} {
  global m2_rows
  if {![dict exists $m2_rows $y]} {
    return 1
  }
  foreach span [dict get $m2_rows $y] {
    if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
      return 0
    }
  }
  return 1
}

proc output_clear {inst} {
  global m2_tracks m2_pitch dbu
  set box [[driver_pin $inst] getBBox]
  set margin [expr {round(0.06 * $dbu)}]
  foreach y $m2_tracks {
    if {$y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    if {[row_free $y [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
        && [row_free [expr {$y - $m2_pitch}] [$box xMin] [$box xMax]]
        && [row_free [expr {$y + $m2_pitch}] [$box xMin] [$box xMax]]} {
      return 1
    }
  }
  return 0
}

proc driver_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

proc take_spare {kind x y} {
  global spares taken
  set best NULL
  set best_distance 1e18
  set best_clear 0
  foreach inst $spares {
    if {[[$inst getMaster] getName] ne "${kind}_ASAP7_75t_L" || $inst in $taken || ![is_free $inst]} {
      continue
    }
    set far [distance $inst $x $y]
    set clear [output_clear $inst]
    if {($clear && !$best_clear) || ($clear == $best_clear && $far < $best_distance)} {
      set best $inst
      set best_distance $far
      set best_clear $clear
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free spare $kind"
  }
  if {!$best_clear} {
    puts "eco: no free spare $kind has a clear output track, [$best getName] taken"
  }
  lappend taken $best
  $best setDoNotTouch 0
  return $best
}

# EDITS
# Every net whose pins change is listed, so that its wires can be taken up
# and routed again. Tie nets of the spares are held, so they are released
# for the edit and held again afterwards.
set touched [dict create]
set held_again {}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc connect_pin {inst pin net} {
  global log held_again
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held_again $old
    }
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend log [format "%-34s %-22s %-4s %-34s -> %s" [$inst getName] [[$inst getMaster] getName] $pin \
    [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# A spare gate of KIND near x, y, with its inputs on the nets given as
# pin net pairs and its output on a new net NAME.
proc gate {kind name x y args} {
  set inst [take_spare $kind $x $y]
  foreach {pin net} $args {
    connect_pin $inst $pin $net
  }
  set output [new_net $name]
  connect_pin $inst Y $output
  return $output
}

# NARROW SPACING
# The correlator's spacing register loads a tie where revision B takes bit 15
# of the job's configuration word. The register holds that bit inverted, and
# the inverter after it gives the true value.
set narrow [tied_inputs [register u_correlator.job_narrow] 3]
if {[llength $narrow] != 1} {
  error "eco: expected one tie in the cone of u_correlator.job_narrow, found [llength $narrow]"
}
set config_bit NULL
foreach iterm [[register_output {u_sequencer.job_config[15]}] getITerms] {
  if {[string match INV* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
    set config_bit [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$config_bit eq "NULL"} {
  error "eco: no inverter after u_sequencer.job_config\[15\]"
}
connect_pin {*}[lindex $narrow 0] $config_bit

# SATURATION FLAG
# The spare flop holds the inverse of the next flag, so its QN is the flag.
# At a sample the flag takes any saturation counted so far in the epoch
# (the 16 bits of the count and the 3 new events), unless the epoch ends.
# Between samples it holds, and the timing unit's reset clears it. Register
# outputs are QN, so the event bits arrive inverted.
set sources {}
for {set i 0} {$i < 16} {incr i} {
  lappend sources [register_output "u_timing.epoch_events\[$i\]"]
}
for {set i 0} {$i < 3} {incr i} {
  lappend sources [register_output "saturation_count\[$i\]"]
}
set x 0
set y 0
foreach net $sources {
  lassign [centre [[driver $net] getInst]] cx cy
  incr x $cx
  incr y $cy
}
set x [expr {$x / [llength $sources]}]
set y [expr {$y / [llength $sources]}]
lappend log [format "new logic placed from spares near %.2f %.2f um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

set count_zero [lrange $sources 0 15]
set event_zero [lrange $sources 16 18]
set sample_valid_n [nearest_copy [register_output sample_valid] $x $y]
set epoch_last_n [nearest_copy [register_output u_timing.epoch_last] $x $y]
set timing_reset [nearest_copy [register_output decimator_reset_n] $x $y]

# OR over the count and the events
set pairs {}
for {set k 0} {$k < 8} {incr k} {
  lappend pairs [gate NAND2x1 saturation_any2_$k $x $y A [lindex $count_zero [expr {2 * $k}]] B [lindex $count_zero [expr {2 * $k + 1}]]]
}
set events_any2 [gate NAND2x1 saturation_events_any2 $x $y A [lindex $event_zero 0] B [lindex $event_zero 1]]
set quads {}
for {set k 0} {$k < 4} {incr k} {
  lappend quads [gate NOR2x1 saturation_none4_$k $x $y A [lindex $pairs [expr {2 * $k}]] B [lindex $pairs [expr {2 * $k + 1}]]]
}
set any8_0 [gate NAND2x1 saturation_any8_0 $x $y A [lindex $quads 0] B [lindex $quads 1]]
set any8_1 [gate NAND2x1 saturation_any8_1 $x $y A [lindex $quads 2] B [lindex $quads 3]]
set none16 [gate NOR2x1 saturation_none16 $x $y A $any8_0 B $any8_1]
set any17 [gate NAND2x1 saturation_any17 $x $y A $none16 B [lindex $event_zero 2]]
set any [gate AO21x1 saturation_any $x $y A1 $any17 A2 $any17 B $events_any2]

# Next flag, inverted
set clear [gate NAND2x1 saturation_clear $x $y A $epoch_last_n B $any]
set sample [gate INVx1 saturation_sample $x $y A $sample_valid_n]
set flop [take_spare SDFHx1 $x $y]
set flag [pin_net $flop QN]
set flag_n [gate INVx1 saturation_flag_n $x $y A $flag]
set keep [gate AO21x1 saturation_keep $x $y A1 $sample_valid_n A2 $flag_n B $timing_reset]
set next_n [gate AO21x1 saturation_next_n $x $y A1 $sample A2 $clear B $keep]
connect_pin $flop D $next_n

# Bit 158 of the record is beat 2's bit 30. Its term in the beat select of
# dump_data[30] loads a tie in revision A.
set record_bit [tied_inputs [register {dump_data[30]}] 4]
if {[llength $record_bit] != 1} {
  error "eco: expected one tie in the cone of dump_data\[30\], found [llength $record_bit]"
}
connect_pin {*}[lindex $record_bit 0] $flag

foreach net $held_again {
  $net setDoNotTouch 1
}

# CHECKS
# Every net that the edit touched has one driver, and every one but a
# released tie has a load.
set failures {}
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set source [driver $net]
  set tie [expr {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]}]
  if {$drivers != 1 || ($loads == 0 && !$tie)} {
    lappend failures "$name: $drivers drivers, $loads loads"
  }
}
if {[llength $failures]} {
  error "eco: [join $failures {; }]"
}

# REROUTE
# The touched nets lose their wires. The incremental global route gives them
# new guides, and the detailed route of the next stage wires them again.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

set handle [open $report w]
puts $handle [join $log "\n"]
puts $handle ""
puts $handle "spare cells used: [llength $taken]"
foreach inst $taken {
  lassign [centre $inst] cx cy
  puts $handle [format "  %-16s %-22s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}
puts $handle "nets rerouted: [dict size $touched]"
close $handle

set handle [open $net_list w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

save_stage 5_1_functional_patch
