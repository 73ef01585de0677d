# BRANCH LAYERS
# The top's clock branch to the partitions (top_cts.tcl) runs along one row
# above their north edges, and the global router chose its layer net by net:
# in trestle_route_9 it laid the east half of clk_core on M4 and most of the
# west half on M6, so that u_band2 and u_band3 were clocked 28 ps after
# u_band0 and u_band1 at FF and 30 ps at SS, where the tree stage and the
# global route's estimate (top_wires.tcl, one wire value for every branch
# net) had them within 2 ps. Their ADC inputs then missed hold at FF.
#
# After global routing, every horizontal guide of a branch net that spans
# more than two GCells on branch_low_layer is moved to branch_high_layer,
# and each GCell where the run met another guide of the net gets a guide on
# each layer between, so that the detailed router can climb to the moved
# run. The branch then runs on one horizontal layer in both halves. The
# router's other nets are not touched; the few moved tracks are not counted
# in the global router's usage.
proc lift_branch_guides {low_name high_name} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set low [$tech findLayer $low_name]
  set high [$tech findLayer $high_name]
  set between {}
  for {set level [expr {[$low getRoutingLevel] + 1}]} {$level < [$high getRoutingLevel]} {incr level} {
    lappend between [$tech findRoutingLayer $level]
  }
  set grid [$block getGCellGrid]
  set gcell_x [lsort -integer [$grid getGridX]]
  set pitch [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
  set nets 0
  set runs 0
  set moved 0
  foreach net [$block getNets] {
    if {![string match clknet_partition_* [$net getName]]} {
      continue
    }
    set guides [$net getGuides]
    set lifted 0
    foreach guide $guides {
      if {[$guide getLayer] ne $low} {
        continue
      }
      set box [$guide getBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$width <= 2 * $pitch || $height > $pitch} {
        continue
      }
      # The GCells where another guide of the net, one layer below or above,
      # joins the run.
      set joins {}
      foreach other $guides {
        if {$other eq $guide} {
          continue
        }
        set level [[$other getLayer] getRoutingLevel]
        if {abs($level - [$low getRoutingLevel]) != 1} {
          continue
        }
        set other_box [$other getBox]
        set x0 [expr {max([$box xMin], [$other_box xMin])}]
        set x1 [expr {min([$box xMax], [$other_box xMax])}]
        set y0 [expr {max([$box yMin], [$other_box yMin])}]
        set y1 [expr {min([$box yMax], [$other_box yMax])}]
        if {$x0 < $x1 && $y0 < $y1} {
          lappend joins [list $x0 $y0 $x1 $y1]
        }
      }
      if {![llength $joins]} {
        error "branch net [$net getName]: a run on $low_name with no guide joining it"
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      odb::dbGuide_destroy $guide
      odb::dbGuide_create $net $high $high $rect 0
      foreach join $joins {
        set cell [odb::Rect]
        $cell init {*}$join
        set chain [concat [list $low] $between]
        for {set i 0} {$i < [llength $chain]} {incr i} {
          set next [expr {$i + 1 < [llength $chain] ? [lindex $chain [expr {$i + 1}]] : $high}]
          odb::dbGuide_create $net [lindex $chain $i] $next $cell 0
        }
      }
      incr runs
      incr lifted
      incr moved $width
    }
    if {$lifted} {
      incr nets
    }
  }
  return [list $nets $runs [expr {$moved / double([$block getDbUnitsPerMicron])}]]
}
