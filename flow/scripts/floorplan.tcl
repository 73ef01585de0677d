source [file dirname [info script]]/open.tcl

read_libraries
read_physical
read_verilog $build_dir/1_synth.v
link_design $design_top
set_wire_parasitics
read_mode func

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN SWAP
# The dft commands fail on this kit, so each flop is replaced here by its scan
# twin. Shift enable goes to scan_en, and scan input to the flop's own output
# until the chains are stitched, which loads that output as a chain will.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF[HL]QNx[0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $base]_$suffix]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_QN]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  [$inst findITerm D] connect $data
  [$inst findITerm CLK] connect $clock
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $output
  incr swapped
}
puts "scan swap: $swapped flops"

# Synthesis buffers go before the core is sized, and repair adds its own later.
remove_buffers

# OUTLINE
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]

if {$design_top eq "band"} {
  # The outline is the contract with the top, so it is fixed in the settings
  # and the utilization that it gives is reported.
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_width $partition_core_width
  set core_height $partition_core_height
  puts [format "outline: cells and macros %.1f um2, utilization %.3f" $cell_area \
    [expr {$cell_area / ($core_width * $core_height)}]]
} else {
  # The four partitions stand in a row along the south edge. The north strip
  # above them must hold the keep-out over the last partition with a channel
  # below it, and the code memory with room for the arbiter under it.
  set partition [$db findMaster band]
  set partition_width [expr {double([$partition getWidth]) / $dbu}]
  set partition_height [expr {double([$partition getHeight]) / $dbu}]
  set memory_height [expr {double([[$db findMaster fakeram_256x128] getHeight]) / $dbu}]
  set core_width [expr {4 * $partition_width + 3 * $partition_gap + 2 * $edge_margin}]
  set keep_out [expr {$keep_out_share * ($core_width + 2 * $core_margin)}]
  set core_height [expr {$edge_margin + $partition_height + max($keep_out_channel + $keep_out - $core_margin, $memory_arbiter_space + $memory_height)}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
puts [format "outline: core %.3f x %.3f um" $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site $site

if {$design_top ne "band"} {
  # KEEP-OUT
  # Reserved at the north-east corner for the sample-clock PLL: no cells, and
  # no wire or via on any layer.
  set keep_out [expr {round($keep_out_share * $die_width * $dbu)}]
  set width [expr {round($die_width * $dbu)}]
  set height [expr {round($die_height * $dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {$width - $keep_out}] [expr {$height - $keep_out}] $width $height]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
      odb::dbObstruction_create $block $layer [expr {$width - $keep_out}] [expr {$height - $keep_out}] $width $height
    }
  }

  # Rows are cut back to the keep-out's west edge, so that no tap or filler
  # can be placed in it.
  set west [expr {$width - $keep_out}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $height - $keep_out || [$box xMax] <= $west} {
      continue
    }
    set site_object [$row getSite]
    set sites [expr {($west - [$box xMin]) / [$site_object getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $sites [$site_object getWidth]
  }
  puts [format "keep-out: %.3f um square at the north-east corner" [expr {double($keep_out) / $dbu}]]
}
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# TIES
repair_tie_fanout -separation 5 [get_lib_pins */$tie_low_cell/L]
repair_tie_fanout -separation 5 [get_lib_pins */$tie_high_cell/H]

save_stage 2_1_floorplan
