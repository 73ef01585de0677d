source [file dirname [info script]]/open.tcl
open_stage 2_4_taps 0

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design_top eq "band"} {
  # CORE GRID
  # Straps on M5 and M6 cover the whole block. Every M6 strap is a supply pin
  # that the top reaches from above.
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.5 -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # MEMORY GRID
  # The memories' supply pins are M4 bars, reached from the M5 straps above them.
  define_pdn_grid -name memories -macro -cells $macros -grid_over_boundary -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
} else {
  source $flow_dir/scripts/top_pdn.tcl
}

pdngen

if {$design_top ne "band"} {
  # BUMP SITES
  # A regular array over the M9 bundles, one site of each net every bump pitch
  # along its bundle. Each site is a landing pad of bump_pad um square, which
  # contacts every strap of the bundle under it; sign-off takes it as feed
  # points one strap width apart along each of those straps, written out for
  # each net.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sites [open $build_dir/reports/bump_sites.toml w]
  foreach net {VDD VSS} first {0.5 1.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $supply_pin_layer} {
          lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax] \
            [expr {[$shape xMax] - [$shape xMin]}]]
        }
      }
    }
    # By x, then by y (lsort is stable).
    set straps [lsort -integer -index 0 [lsort -integer -index 1 $straps]]

    # Straps closer than two bundle pitches form one bundle.
    set bundles {}
    set bundle {}
    foreach strap $straps {
      if {[llength $bundle] && [lindex $strap 0] - [lindex $bundle end 0] > 2 * $bundle_pitch * $dbu} {
        lappend bundles $bundle
        set bundle {}
      }
      lappend bundle $strap
    }
    if {[llength $bundle]} {
      lappend bundles $bundle
    }

    set points {}
    set count 0
    set half [expr {$bump_pad / 2 * $dbu}]
    foreach bundle $bundles {
      set center [expr {([lindex $bundle 0 0] + [lindex $bundle end 0]) / 2.0}]
      set top [tcl::mathfunc::max {*}[lmap strap $bundle {lindex $strap 2}]]
      for {set y [expr {$first * $bump_pitch * $dbu}]} {$y < $top} {set y [expr {$y + $bump_pitch * $dbu}]} {
        set hit 0
        foreach strap $bundle {
          lassign $strap x low high width
          if {abs($x - $center) + $width / 2.0 > $half} {
            continue
          }
          set steps [expr {int(2 * $half / $width)}]
          for {set step 0} {$step < $steps} {incr step} {
            set point [expr {$y + ($step - ($steps - 1) / 2.0) * $width}]
            if {$point - $width / 2.0 >= $low && $point + $width / 2.0 <= $high} {
              lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer [expr {double($x) / $dbu}] [expr {$point / $dbu}]]
              set hit 1
            }
          }
        }
        incr count $hit
      }
    }
    puts $sites "$net = \[[join $points {, }]\]"
    puts "bump sites: $count on $net, [llength $points] feed points"
  }
  close $sites
}

save_stage 2_5_pdn
