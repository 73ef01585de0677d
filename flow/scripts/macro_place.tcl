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

proc place_macro {inst x y orient} {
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
