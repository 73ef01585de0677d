source [file dirname [info script]]/open.tcl
source $flow_dir/settings/spares.tcl
open_stage 3_1_global_place 0

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MIX
set column [lsearch -exact $spare_levels $design_top]
if {$column < 0} {
  error "spares: the spare table has no column for $design_top"
}
set stride [expr {[llength $spare_levels] + 1}]
set mix {}
for {set i 0} {$i < [llength $spare_table]} {incr i $stride} {
  set name [lindex $spare_table $i]
  if {[$db findMaster $name] eq "NULL"} {
    error "spares: no master $name"
  }
  dict set mix $name [lindex $spare_table [expr {$i + 1 + $column}]]
}
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spares: no clk_core net for the spare flops"
}
set clock_net [$clock_port getNet]

# Inputs are tied so that every spare output is low: inverting gates take the
# high tie, the other gates and the flops the low one.
proc tied_high {master_name} {
  return [regexp {^(INV|NAND|NOR|AOI|OAI)} $master_name]
}

proc is_flop {master_name} {
  global db
  return [expr {[[$db findMaster $master_name] findMTerm CLK] ne "NULL"}]
}

# A group's cells as role and master. Besides the spares it needs a tie of
# each level for the gates, and a low one of their own for the flops, whose
# net the chain stitching must be free to edit.
proc group_cells {names} {
  global tie_low_cell tie_high_cell
  set cells {}
  set flops 0
  foreach name $names {
    lappend cells [list spare $name]
    set flops [expr {$flops || [is_flop $name]}]
  }
  lappend cells [list low $tie_low_cell] [list high $tie_high_cell]
  if {$flops} {
    lappend cells [list flop_low $tie_low_cell]
  }
  return $cells
}

# ROWS
# Rows are already cut around macros, partitions and the keep-out, so a group
# that sits on rows and off every hard blockage is clear of all of them.
set row_height 0
set site_width 0
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_orient {x y width} {
  global rows_at
  if {![dict exists $rows_at $y]} {
    return ""
  }
  foreach segment [dict get $rows_at $y] {
    lassign $segment low high orient
    if {$x >= $low && $x + $width <= $high} {
      return $orient
    }
  }
  return ""
}

# A group is a stack of rows of cells, the bottom one at y. Returns the
# orientation of each row, or an empty list if any row does not fit.
proc group_fits {x y widths} {
  global row_height blockages
  set orients {}
  foreach width $widths {
    set orient [row_orient $x $y $width]
    if {$orient eq ""} {
      return {}
    }
    foreach box $blockages {
      lassign $box left bottom right top
      if {$x < $right && $x + $width > $left && $y < $top && $y + $row_height > $bottom} {
        return {}
      }
    }
    lappend orients $orient
    incr y $row_height
  }
  return $orients
}

# Cells of a group, packed bottom row first, no row wider than the group width
# unless one cell is.
proc pack_rows {cells} {
  global spare_group_width dbu db
  set limit [expr {round($spare_group_width * $dbu)}]
  set rows {}
  set current {}
  set width 0
  foreach cell $cells {
    set cell_width [[$db findMaster [lindex $cell 1]] getWidth]
    if {$width > 0 && $width + $cell_width > $limit} {
      lappend rows [list $width $current]
      set current {}
      set width 0
    }
    lappend current $cell
    incr width $cell_width
  }
  if {[llength $current] > 0} {
    lappend rows [list $width $current]
  }
  return $rows
}

# GRID
lassign [dict get $spare_grid $design_top] columns grid_rows
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set region_width [expr {[$core dx] / $columns}]
set region_height [expr {[$core dy] / $grid_rows}]
set row_origins [lsort -integer [dict keys $rows_at]]

proc region_box {column row} {
  global core_left core_bottom region_width region_height
  set left [expr {$core_left + $column * $region_width}]
  set bottom [expr {$core_bottom + $row * $region_height}]
  return [list $left $bottom [expr {$left + $region_width}] [expr {$bottom + $region_height}]]
}

# The group goes as near the centre of its region as it fits. Candidates lie
# on every fourth row, every micron across the region and at the west end of
# each row segment, so that a group also finds a gap between macros that is
# barely wider than itself.
proc find_place {column row widths} {
  global row_origins site_width core_left dbu rows_at
  lassign [region_box $column $row] left bottom right top
  set centre_x [expr {($left + $right) / 2}]
  set centre_y [expr {($bottom + $top) / 2}]
  set step [expr {round(1.0 * $dbu / $site_width) * $site_width}]
  set candidates {}
  set index 0
  foreach y $row_origins {
    if {$y < $bottom || $y >= $top} {
      continue
    }
    if {[incr index] % 4 != 1} {
      continue
    }
    for {set x [expr {$core_left + (($left - $core_left + $site_width - 1) / $site_width) * $site_width}]} {$x < $right} {incr x $step} {
      lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y]
    }
    foreach segment [dict get $rows_at $y] {
      set x [lindex $segment 0]
      if {$x >= $left && $x < $right} {
        lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y]
      }
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    set orients [group_fits $x $y $widths]
    if {[llength $orients] > 0} {
      return [list $x $y $orients]
    }
  }
  return {}
}

# DEALING
# Each master's count is shared over the regions in use, and the remainders
# are passed on from region to region so that no region collects them.
proc deal {count} {
  global mix
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    lappend groups {}
  }
  set next 0
  dict for {name total} $mix {
    set each [expr {$total / $count}]
    set extra [expr {$total % $count}]
    for {set i 0} {$i < $count} {incr i} {
      set share $each
      if {($i - $next + $count) % $count < $extra} {
        incr share
      }
      set group [lindex $groups $i]
      for {set k 0} {$k < $share} {incr k} {
        lappend group $name
      }
      lset groups $i $group
    }
    set next [expr {($next + $extra) % $count}]
  }
  return $groups
}

# A region counts only where rows cover enough of it. Otherwise the thin strips
# beside macros and partitions would take as many spares as open ground.
proc row_share {column row} {
  global rows_at row_height
  lassign [region_box $column $row] left bottom right top
  set covered 0.0
  dict for {y segments} $rows_at {
    if {$y < $bottom || $y + $row_height > $top} {
      continue
    }
    foreach segment $segments {
      lassign $segment low high
      set overlap [expr {min($high, $right) - max($low, $left)}]
      if {$overlap > 0} {
        set covered [expr {$covered + double($overlap) * $row_height}]
      }
    }
  }
  return [expr {$covered / (double($right - $left) * ($top - $bottom))}]
}

# A level's settings may give a row share of their own (level_spare_row_share).
if {[info exists level_spare_row_share]} {
  set spare_row_share $level_spare_row_share
}

# The regions in use are found with the largest group, and found again while
# the groups grow because some region had no room.
set regions {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {[row_share $column $row] >= $spare_row_share} {
      lappend regions [list $column $row]
    }
  }
}
while 1 {
  set largest {}
  foreach group [deal [llength $regions]] {
    if {[llength $group] > [llength $largest]} {
      set largest $group
    }
  }
  set widths {}
  foreach packed [pack_rows [group_cells $largest]] {
    lappend widths [lindex $packed 0]
  }
  set usable {}
  set places {}
  foreach region $regions {
    set place [find_place {*}$region $widths]
    if {[llength $place] > 0} {
      lappend usable $region
      lappend places $place
    }
  }
  if {[llength $usable] == 0} {
    error "spares: no region has room for a group of [llength $largest] spares"
  }
  if {[llength $usable] == [llength $regions]} {
    break
  }
  set regions $usable
}

# PLACEMENT AND TIES
proc add_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "spares: [$inst getName] has no output"
}

set held {}
set held_nets {}
set spare_count 0
set spare_area 0
set per_master [dict create]
set per_region [dict create]
foreach region $regions place $places group [deal [llength $regions]] {
  lassign $region column row
  lassign $place x0 y orients

  # A group with fewer cells than the largest may still pack into more rows
  # (wider cells, or a flop and its tie), and then takes a place of its own.
  set packed_rows [pack_rows [group_cells $group]]
  if {[llength $packed_rows] > [llength $orients]} {
    set widths {}
    foreach packed $packed_rows {
      lappend widths [lindex $packed 0]
    }
    set place [find_place $column $row $widths]
    if {[llength $place] == 0} {
      error "spares: region $column,$row has no room for its group of [llength $group] spares"
    }
    lassign $place x0 y orients
  }
  set prefix spare_${column}_$row
  set tie_nets [dict create]
  foreach level {low high flop_low} {
    dict set tie_nets $level [add_net ${prefix}_$level]
  }
  set index 0
  set count 0
  foreach packed [pack_rows [group_cells $group]] orient $orients {
    set x $x0
    foreach cell [lindex $packed 1] {
      lassign $cell role name
      set master [$db findMaster $name]
      if {$role ne "spare"} {
        set inst [odb::dbInst_create $block $master ${prefix}_tie_$role]
        [output_pin $inst] connect [dict get $tie_nets $role]
      } else {
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        incr index
        if {[is_flop $name]} {
          set tie [dict get $tie_nets flop_low]
        } elseif {[tied_high $name]} {
          set tie [dict get $tie_nets high]
        } else {
          set tie [dict get $tie_nets low]
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
          }
          if {[$mterm getName] eq "CLK"} {
            [$inst findITerm CLK] connect $clock_net
          } else {
            [$inst findITerm [$mterm getName]] connect $tie
          }
        }
      }

      if {[$master findMTerm CLK] eq "NULL"} {
        lappend held $inst
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [$master getWidth]

      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      dict incr per_master $name
      set spare_count [expr {$spare_count + 1}]
      set spare_area [expr {$spare_area + $area}]
      incr count
    }
    incr y $row_height
  }
  dict set per_region $column,$row $count

  lappend held_nets [dict get $tie_nets low] [dict get $tie_nets high]
  if {[llength [[dict get $tie_nets flop_low] getITerms]] == 0} {
    odb::dbNet_destroy [dict get $tie_nets flop_low]
  }
}

# DONT_TOUCH
# Supply pins are joined first, since global_connect skips a held cell. A
# dont_touch flop stops the clock tree builder, so only the gates and ties are
# held, and the flops' tie net stays free for the chain stitching.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# REPORT
# The share is of the standard-cell area with the spares, taps left out.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set share [expr {100.0 * $spare_area / $cell_area}]

set report [open $build_dir/reports/spares.txt w]
puts $report "$design_top spare cells, placed after global placement"
puts $report ""
puts $report [format "%-22s  %6s  %9s" master count area_um2]
foreach name [concat [dict keys $mix] [list $tie_low_cell $tie_high_cell]] {
  set count [dict get $per_master $name]
  set master [$db findMaster $name]
  puts $report [format "%-22s  %6d  %9.2f" $name $count [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}
puts $report [format "%-22s  %6d  %9.2f" total $spare_count $spare_area]
puts $report ""
puts $report [format "Standard-cell area with the spares, taps left out: %.1f um2" $cell_area]
puts $report [format "Spare share: %.2f %%" $share]
puts $report ""
puts $report [format "Spread: spare cells per region of the %d x %d grid (%.1f x %.1f um), north row first, - for none" \
  $columns $grid_rows [expr {double($region_width) / $dbu}] [expr {double($region_height) / $dbu}]]
set counts {}
for {set row [expr {$grid_rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%3d |" $row]
  for {set column 0} {$column < $columns} {incr column} {
    if {[dict exists $per_region $column,$row]} {
      set count [dict get $per_region $column,$row]
      lappend counts $count
      append line [format " %3d" $count]
    } else {
      append line "   -"
    }
  }
  puts $report $line
}
set used [llength $counts]
puts $report [format "Regions with spares: %d of %d, %d to %d cells each" $used [expr {$columns * $grid_rows}] \
  [tcl::mathfunc::min {*}$counts] [tcl::mathfunc::max {*}$counts]]
close $report
puts [format "spares: %d cells, %.2f um2, %.2f %% of the cell area, in %d regions" $spare_count $spare_area $share $used]

save_stage 3_1_spares
