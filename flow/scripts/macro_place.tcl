source [file dirname [info script]]/open.tcl
open_stage 2_1_floorplan 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# TRACK GRID
# The fakeram pins are M4 bars at the M4 pitch. A macro whose pins fall
# between two tracks leaves every pin without an access point, so the origin
# is moved down onto the grid. A partition keeps its own tracks on the top's
# when its origin is a multiple of the common pitch of M2 to M7.
proc pin_track_y {inst y orient} {
  set layer [[ord::get_db_tech] findLayer M4]
  set grid [$::block findTrackGrid $layer]
  set offset [lindex [$grid getGridY] 0]
  set pitch [expr {[lindex [$grid getGridY] 1] - $offset}]
  set master [$inst getMaster]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$orient in {MX R180}} {
            set pin_y [expr {[$master getHeight] - $pin_y}]
          }
          set error [expr {($y + $pin_y - $offset) % $pitch}]
          return [expr {$y - $error}]
        }
      }
    }
  }
  error "[$master getName] has no M4 signal pin"
}

proc partition_grid {value} {
  set pitch [expr {round(0.576 * $::dbu)}]
  return [expr {(($value + $pitch - 1) / $pitch) * $pitch}]
}

proc place_macro {inst x y orient} {
  if {[[$inst getMaster] getName] ni $::hard_blocks} {
    set y [pin_track_y $inst $y $orient]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName]: $orient at [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]"
}

if {$design_top eq "band"} {
  # STATE MEMORIES
  # The fakeram pins are all on the west edge, so the west memory is mirrored
  # and both pin edges face the sequencer between them. Both sit flush with
  # the core's corners, which leaves no strap stub above them.
  lassign [macros_of fakeram7_64x256] west east
  set width [[$west getMaster] getWidth]
  set height [[$west getMaster] getHeight]
  set top [expr {[$core yMax] - $height}]
  place_macro $west [$core xMin] $top MY
  place_macro $east [expr {[$core xMax] - $width}] $top R0
} else {
  source $flow_dir/scripts/top_macro_place.tcl
}

save_stage 2_2_macros
