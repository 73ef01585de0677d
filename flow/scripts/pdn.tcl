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
  # A regular array on the M9 straps, one site every bump pitch along each
  # strap, written out as the feed points that sign-off takes for each net.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sites [open $build_dir/reports/bump_sites.toml w]
  foreach net {VDD VSS} first {0.5 1.0} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne $supply_pin_layer} {
          continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
        for {set y [expr {$first * $bump_pitch}]} {$y * $dbu < [$shape yMax]} {set y [expr {$y + $bump_pitch}]} {
          if {$y * $dbu > [$shape yMin]} {
            lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer $x $y]
          }
        }
      }
    }
    puts $sites "$net = \[[join $points {, }]\]"
    puts "bump sites: [llength $points] on $net"
  }
  close $sites
}

save_stage 2_5_pdn
