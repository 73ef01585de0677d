source [file dirname [info script]]/open.tcl
open_stage 3_place 0

# A database that breaks the plan three times: the north-west memory turned so
# that its pins face the die edge, signal routing allowed up to M7, and one
# cell's supply pin taken off its net.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    break
  }
}
set_routing_layers -signal M2-M7

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cut 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
      $iterm disconnect
      set cut 1
      break
    }
  }
  if {$cut} {
    break
  }
}

write_db $build_dir/damaged.odb
